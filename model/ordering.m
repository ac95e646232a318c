-- ----------------------------------------------------------------------
-- ordering.m    Request, data and return messages of the controller
-- ----------------------------------------------------------------------

const
  DESCS                : 3;
  SLICE_DEPTH          : 2;
  QUEUE_DEPTH          : 1;
  WINDOW_ENTRIES       : 3;
  CRIT_RESERVED        : 1;
  WBUF_BURSTS          : 2;
  ROB_SLOTS            : 2;
  MAX_BURSTS           : 2;
  FLIGHT_DEPTH         : 4;
  RX_RESETS            : 1;

  -- Rules of the design. Each one set to false gives a counterexample.
  ORDERED_RESERVATION  : true;
  RESET_COVERS_LATENCY : true;
  ID_TABLE             : true;
  INSERT_IN_ORDER      : true;

type
  seq_t     : 0..DESCS-1;
  tag_t     : 0..DESCS;
  burst_t   : 1..MAX_BURSTS;
  beat_t    : 0..MAX_BURSTS;
  index_t   : 0..MAX_BURSTS-1;
  chan_t    : scalarset(2);
  row_t     : scalarset(2);
  id_t      : scalarset(2);
  class_t   : enum { STREAM, CRIT };
  dir_t     : enum { RD, WR };
  stage_t   : enum { IDLE, IN_SLICE, IN_QUEUE, IN_WINDOW, IN_RETURN };
  rstate_t  : enum { RESERVED, ISSUED, FULL, FAILED };
  phase_t   : enum { NORMAL, IN_RESET, QUIET };

  -- A tag of DESCS is the content before any write.
  data_t : record
    tag : tag_t;
    cls : class_t;
  end;

  desc_t : record
    stage    : stage_t;
    cls      : class_t;
    dir      : dir_t;
    chan     : chan_t;
    row      : row_t;
    id       : id_t;
    bursts   : burst_t;
    beats    : beat_t;
    issued   : beat_t;
    returned : beat_t;
    floor    : tag_t;
    deps     : array [seq_t] of boolean;
    rb       : array [index_t] of rstate_t;
  end;

  flight_t : record
    seq   : seq_t;
    burst : index_t;
  end;

  fifo_t : record
    n : 0..FLIGHT_DEPTH;
    e : array [0..FLIGHT_DEPTH-1] of flight_t;
  end;

var
  desc       : array [seq_t] of desc_t;
  next_seq   : 0..DESCS;
  mem        : array [chan_t] of array [row_t] of data_t;
  flight     : array [chan_t] of fifo_t;
  phase      : array [chan_t] of phase_t;
  resets     : 0..RX_RESETS;

-- ----------------------------------------------------------------------
-- Derived occupancy
-- ----------------------------------------------------------------------

function live(s : seq_t) : boolean;
begin
  return desc[s].stage != IDLE;
end;

function reserved(s : seq_t) : boolean;
begin
  return desc[s].stage = IN_QUEUE | desc[s].stage = IN_WINDOW | desc[s].stage = IN_RETURN;
end;

function slice_count(c : class_t) : 0..DESCS;
var n : 0..DESCS;
begin
  n := 0;
  for s : seq_t do
    if desc[s].stage = IN_SLICE & desc[s].cls = c then n := n + 1; endif;
  endfor;
  return n;
end;

function slice_head(c : class_t) : tag_t;
begin
  for s : seq_t do
    if desc[s].stage = IN_SLICE & desc[s].cls = c then return s; endif;
  endfor;
  return DESCS;
end;

function queue_count(ch : chan_t; c : class_t; d : dir_t) : 0..DESCS;
var n : 0..DESCS;
begin
  n := 0;
  for s : seq_t do
    if desc[s].stage = IN_QUEUE & desc[s].chan = ch & desc[s].cls = c & desc[s].dir = d then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function window_count(ch : chan_t; stream_only : boolean) : 0..DESCS;
var n : 0..DESCS;
begin
  n := 0;
  for s : seq_t do
    if desc[s].stage = IN_WINDOW & desc[s].chan = ch then
      if !stream_only | desc[s].cls = STREAM then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- Write-buffer bursts reserved and not yet written to the DRAM
function wbuf_reserved(ch : chan_t) : 0..DESCS * MAX_BURSTS;
var n : 0..DESCS * MAX_BURSTS;
begin
  n := 0;
  for s : seq_t do
    if reserved(s) & desc[s].dir = WR & desc[s].chan = ch then
      n := n + desc[s].bursts - desc[s].issued;
    endif;
  endfor;
  return n;
end;

function wbuf_held(ch : chan_t) : 0..DESCS * MAX_BURSTS;
var n : 0..DESCS * MAX_BURSTS;
begin
  n := 0;
  for s : seq_t do
    if live(s) & desc[s].dir = WR & desc[s].chan = ch then
      n := n + desc[s].beats - desc[s].issued;
    endif;
  endfor;
  return n;
end;

-- Reorder slots reserved and not yet returned
function rob_used(ch : chan_t; c : class_t) : 0..DESCS * MAX_BURSTS;
var n : 0..DESCS * MAX_BURSTS;
begin
  n := 0;
  for s : seq_t do
    if reserved(s) & desc[s].dir = RD & desc[s].chan = ch & desc[s].cls = c then
      n := n + desc[s].bursts - desc[s].returned;
    endif;
  endfor;
  return n;
end;

-- A read of this ID in flight on the other channel holds the new one
function id_blocked(c : class_t; i : id_t; ch : chan_t) : boolean;
begin
  for s : seq_t do
    if reserved(s) & desc[s].dir = RD & desc[s].cls = c then
      if desc[s].id = i & desc[s].chan != ch then return true; endif;
    endif;
  endfor;
  return false;
end;

function older_write_in_slice(s : seq_t) : boolean;
begin
  for o : seq_t do
    if o < s & desc[o].stage = IN_SLICE & desc[o].dir = WR then return true; endif;
  endfor;
  return false;
end;

function conflicts(a : seq_t; b : seq_t) : boolean;
begin
  return desc[a].chan = desc[b].chan & desc[a].cls = desc[b].cls & desc[a].row = desc[b].row
       & (desc[a].dir = WR | desc[b].dir = WR);
end;

function ready(s : seq_t) : boolean;
begin
  if desc[s].stage != IN_WINDOW then return false; endif;
  for o : seq_t do
    if desc[s].deps[o] then return false; endif;
  endfor;
  if desc[s].dir = WR then return desc[s].beats > desc[s].issued; endif;
  return phase[desc[s].chan] = NORMAL;
end;

function idle_all() : boolean;
begin
  for s : seq_t do
    if live(s) then return false; endif;
  endfor;
  for ch : chan_t do
    if flight[ch].n != 0 | phase[ch] != NORMAL then return false; endif;
  endfor;
  return true;
end;

procedure free_desc(s : seq_t);
begin
  undefine desc[s];
  desc[s].stage := IDLE;
end;

procedure reset_all();
begin
  for s : seq_t do free_desc(s); endfor;
  next_seq := 0;
  for ch : chan_t do
    for r : row_t do
      mem[ch][r].tag := DESCS;
      mem[ch][r].cls := STREAM;
    endfor;
    undefine flight[ch];
    flight[ch].n := 0;
    phase[ch] := NORMAL;
  endfor;
  resets := RX_RESETS;
end;

startstate "empty"
  reset_all();
end;

-- ----------------------------------------------------------------------
-- Fabric request ports
-- ----------------------------------------------------------------------

ruleset c : class_t; ch : chan_t; r : row_t; b : burst_t do
  rule "accept write"
    next_seq < DESCS & slice_count(c) < SLICE_DEPTH & (c = STREAM | b = 1)
  ==>
  var s : seq_t;
  begin
    s := next_seq;
    undefine desc[s];
    desc[s].stage    := IN_SLICE;
    desc[s].cls      := c;
    desc[s].dir      := WR;
    desc[s].chan     := ch;
    desc[s].row      := r;
    desc[s].bursts   := b;
    desc[s].beats    := 0;
    desc[s].issued   := 0;
    next_seq := next_seq + 1;
  end;
endruleset;

ruleset c : class_t; ch : chan_t; r : row_t; b : burst_t; i : id_t do
  rule "accept read"
    next_seq < DESCS & slice_count(c) < SLICE_DEPTH & (c = STREAM | b = 1)
  ==>
  var s : seq_t;
  begin
    s := next_seq;
    undefine desc[s];
    desc[s].stage    := IN_SLICE;
    desc[s].cls      := c;
    desc[s].dir      := RD;
    desc[s].chan     := ch;
    desc[s].row      := r;
    desc[s].id       := i;
    desc[s].bursts   := b;
    desc[s].issued   := 0;
    desc[s].returned := 0;

    -- newest older write of the class still in the block
    desc[s].floor := DESCS;
    for o : seq_t do
      if o < s & live(o) & desc[o].dir = WR & desc[o].cls = c & desc[o].chan = ch & desc[o].row = r then
        desc[s].floor := o;
      endif;
    endfor;
    next_seq := next_seq + 1;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Ingress: slice head to queue with its reservation
-- ----------------------------------------------------------------------

function can_leave(c : class_t) : boolean;
var s  : seq_t;
    ok : boolean;
begin
  if slice_head(c) = DESCS then return false; endif;
  s := slice_head(c);
  ok := queue_count(desc[s].chan, c, desc[s].dir) < QUEUE_DEPTH;
  if desc[s].dir = WR then
    ok := ok & wbuf_reserved(desc[s].chan) + desc[s].bursts <= WBUF_BURSTS;
    if ORDERED_RESERVATION then ok := ok & !older_write_in_slice(s); endif;
  else
    ok := ok & rob_used(desc[s].chan, c) + desc[s].bursts <= ROB_SLOTS
             & !(ID_TABLE & id_blocked(c, desc[s].id, desc[s].chan));
  endif;
  return ok;
end;

ruleset c : class_t do
  rule "leave slice"
    can_leave(c)
  ==>
  var s : seq_t;
  begin
    s := slice_head(c);
    desc[s].stage := IN_QUEUE;
    if desc[s].dir = RD then
      for k : index_t do
        if k < desc[s].bursts then desc[s].rb[k] := RESERVED; endif;
      endfor;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Write-data port
-- ----------------------------------------------------------------------

-- Head of the port: oldest write with beats still to come
function beat_head() : tag_t;
begin
  for s : seq_t do
    if live(s) & desc[s].dir = WR & desc[s].beats < desc[s].bursts then return s; endif;
  endfor;
  return DESCS;
end;

-- The port stalls until the head write has reserved
rule "take write beat"
  beat_head() != DESCS & desc[beat_head()].stage != IN_SLICE
==>
var h : seq_t;
begin
  h := beat_head();
  desc[h].beats := desc[h].beats + 1;
  assert wbuf_held(desc[h].chan) <= WBUF_BURSTS "write buffer overfilled";
end;

-- ----------------------------------------------------------------------
-- Window insertion in sequence order per channel and class
-- ----------------------------------------------------------------------

function queue_head(ch : chan_t; c : class_t; d : dir_t) : tag_t;
begin
  for s : seq_t do
    if desc[s].stage = IN_QUEUE & desc[s].chan = ch & desc[s].cls = c & desc[s].dir = d then return s; endif;
  endfor;
  return DESCS;
end;

-- The older of the two queue heads goes first
function may_insert(ch : chan_t; c : class_t; d : dir_t) : boolean;
var other : dir_t;
begin
  if queue_head(ch, c, d) = DESCS then return false; endif;
  if window_count(ch, false) = WINDOW_ENTRIES then return false; endif;
  if c = STREAM & window_count(ch, true) = WINDOW_ENTRIES - CRIT_RESERVED then return false; endif;
  if d = RD then other := WR; else other := RD; endif;
  return !INSERT_IN_ORDER | queue_head(ch, c, d) < queue_head(ch, c, other);
end;

ruleset ch : chan_t; c : class_t; d : dir_t do
  rule "insert"
    may_insert(ch, c, d)
  ==>
  var h : seq_t;
  begin
    h := queue_head(ch, c, d);

    -- every entry already present is older
    for o : seq_t do
      desc[h].deps[o] := desc[o].stage = IN_WINDOW & conflicts(o, h);
    endfor;
    desc[h].stage := IN_WINDOW;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Column commands to the DRAM
-- ----------------------------------------------------------------------

ruleset s : seq_t do
  rule "issue burst"
    ready(s)
  ==>
  var ch : chan_t;
      k  : index_t;
  begin
    alias e : desc[s] do
      ch := e.chan;
      k  := e.issued;

      -- order of one address within a class
      for o : seq_t do
        if o < s & live(o) & conflicts(o, s) then
          assert desc[o].issued = desc[o].bursts "class order broken on one address";
        endif;
      endfor;

      if e.dir = WR then
        mem[ch][e.row].tag := s;
        mem[ch][e.row].cls := e.cls;
      else
        -- data must not predate the newest older write of the class
        if mem[ch][e.row].tag = DESCS then
          assert e.floor = DESCS "read sees stale data";
        elsif mem[ch][e.row].cls = e.cls then
          assert mem[ch][e.row].tag < s "read sees a younger write of its class";
          if e.floor != DESCS then
            assert mem[ch][e.row].tag >= e.floor "read sees stale data";
          endif;
        endif;
        assert flight[ch].n < FLIGHT_DEPTH "read flight overflow";
        e.rb[k] := ISSUED;
        flight[ch].e[flight[ch].n].seq   := s;
        flight[ch].e[flight[ch].n].burst := k;
        flight[ch].n := flight[ch].n + 1;
      endif;
      e.issued := e.issued + 1;

      if e.issued = e.bursts then
        for o : seq_t do
          if desc[o].stage = IN_WINDOW then desc[o].deps[s] := false; endif;
        endfor;
        if e.dir = WR then
          free_desc(s);
        else
          e.stage := IN_RETURN;
          undefine e.deps;
        endif;
      endif;
    endalias;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Read data from the DRAM into the reorder buffer
-- ----------------------------------------------------------------------

ruleset ch : chan_t do
  rule "read data"
    flight[ch].n > 0
  ==>
  var m : flight_t;
  begin
    m := flight[ch].e[0];
    for i : 0..FLIGHT_DEPTH-2 do
      flight[ch].e[i] := flight[ch].e[i+1];
    endfor;
    undefine flight[ch].e[FLIGHT_DEPTH-1];
    flight[ch].n := flight[ch].n - 1;

    -- the rx side drops data while it is held in reset
    if phase[ch] != IN_RESET then
      if desc[m.seq].stage = IDLE then
        error "read data for a read that has completed";
      elsif desc[m.seq].rb[m.burst] != ISSUED then
        error "read data for a burst that is not waiting";
      else
        desc[m.seq].rb[m.burst] := FULL;
      endif;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Read return, in acceptance order per channel and class
-- ----------------------------------------------------------------------

function return_head(ch : chan_t; c : class_t) : tag_t;
begin
  for s : seq_t do
    if reserved(s) & desc[s].dir = RD & desc[s].chan = ch & desc[s].cls = c then return s; endif;
  endfor;
  return DESCS;
end;

function can_return(ch : chan_t; c : class_t) : boolean;
var h : seq_t;
begin
  if return_head(ch, c) = DESCS then return false; endif;
  h := return_head(ch, c);
  return desc[h].rb[desc[h].returned] = FULL | desc[h].rb[desc[h].returned] = FAILED;
end;

ruleset ch : chan_t; c : class_t do
  rule "return burst"
    can_return(ch, c)
  ==>
  var h : seq_t;
      k : index_t;
  begin
    h := return_head(ch, c);
    alias e : desc[h] do
      k := e.returned;
      for o : seq_t do
        if o < h & reserved(o) & desc[o].dir = RD & desc[o].cls = c & desc[o].id = e.id then
          error "reads of one ID returned out of order";
        endif;
      endfor;
      undefine e.rb[k];
      e.returned := e.returned + 1;
      if e.returned = e.bursts then free_desc(h); endif;
    endalias;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- rx reset of one channel
-- ----------------------------------------------------------------------

ruleset ch : chan_t do
  rule "rx reset begins"
    resets > 0 & phase[ch] = NORMAL
  ==>
  begin
    resets := resets - 1;
    phase[ch] := IN_RESET;
    for s : seq_t do
      if reserved(s) & desc[s].dir = RD & desc[s].chan = ch then
        for k : index_t do
          if k < desc[s].bursts & k >= desc[s].returned then
            if desc[s].rb[k] = ISSUED then desc[s].rb[k] := FAILED; endif;
          endif;
        endfor;
      endif;
    endfor;
  end;

  rule "rx reset ends"
    phase[ch] = IN_RESET & (flight[ch].n = 0 | !RESET_COVERS_LATENCY)
  ==>
  begin
    phase[ch] := QUIET;
  end;

  rule "quiet time ends"
    phase[ch] = QUIET
  ==>
  begin
    phase[ch] := NORMAL;
  end;
endruleset;

rule "next run"
  next_seq = DESCS & idle_all()
==>
begin
  reset_all();
end;

-- ----------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------

invariant "write buffer within its size"
  forall ch : chan_t do wbuf_reserved(ch) <= WBUF_BURSTS endforall;

invariant "reorder buffer within its size"
  forall ch : chan_t do forall c : class_t do rob_used(ch, c) <= ROB_SLOTS endforall endforall;

invariant "streaming leaves the critical entries free"
  forall ch : chan_t do window_count(ch, true) <= WINDOW_ENTRIES - CRIT_RESERVED endforall;
