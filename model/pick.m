-- ----------------------------------------------------------------------
-- pick.m    Pick loop of one channel, cycle by cycle
-- ----------------------------------------------------------------------

const
  ENTRIES          : 2;
  BANKS            : 2;
  MAX_BURSTS       : 2;

  T_RCD            : 2;
  T_RAS            : 3;
  T_RP             : 2;
  T_RTP            : 2;
  T_WR             : 5;
  T_RRD            : 2;
  T_CCD            : 2;
  T_CCD_L          : 4;
  T_WTR            : 3;
  T_RTW            : 3;
  T_MAX            : 7;

  PASS_LIMIT       : 2;
  CARRY_WINDOW     : 2;
  INSERT_DELAY     : 2;
  STREAM_SLOT      : 24;
  CRIT_SLOT        : 3;
  FRAME            : STREAM_SLOT + CRIT_SLOT;
  STALE_FRAMES     : 2;

  -- Rules of the design. Each one set to false gives a counterexample.
  LATE_SELECT      : true;
  HIT_AFTER_PICK   : true;

  -- Rules found with this model. Each one set to false gives a counterexample.
  CARRY_AT_SLOT_END : true;
  ROW_ORDER         : true;
  HIT_PASS_LIMIT    : 2;

type
  entry_t  : scalarset(ENTRIES);
  bank_t   : 0..BANKS-1;
  row_t    : scalarset(2);
  burst_t  : 1..MAX_BURSTS;
  timer_t  : 0..T_MAX;
  class_t  : enum { STREAM, CRIT };
  dir_t    : enum { RD, WR };
  cmd_t    : enum { NO_CMD, ACT, PRE, COL };
  dstate_t : enum { CLOSED, ACTIVATING, OPEN };
  pos_t    : 0..FRAME-1;

  entry_rec : record
    valid : boolean;
    cls   : class_t;
    dir   : dir_t;
    bank  : bank_t;
    row   : row_t;
    left  : burst_t;
    hit   : boolean;
    carry : boolean;
  end;

  -- Bank state table as the controller keeps it
  bank_rec : record
    open     : boolean;
    row      : row_t;
    act_wait : timer_t;
    col_wait : timer_t;
    pre_wait : timer_t;
  end;

  -- Shadow of the DRAM, checked on every command
  dram_rec : record
    state : dstate_t;
    row   : row_t;
    rp    : timer_t;
    rcd   : timer_t;
    ras   : timer_t;
    rtp   : timer_t;
    wr    : timer_t;
  end;

var
  win       : array [entry_t] of entry_rec;
  older     : array [entry_t] of array [entry_t] of boolean;
  same_row  : array [entry_t] of array [entry_t] of boolean;
  dep       : array [entry_t] of array [entry_t] of boolean;

  bank      : array [bank_t] of bank_rec;
  ccd_l     : array [bank_t] of timer_t;
  rrd       : timer_t;
  ccd       : timer_t;
  wtr       : timer_t;
  rtw       : timer_t;
  act2      : boolean;
  act2_bank : bank_t;
  pass      : 0..PASS_LIMIT;
  pass_dir  : dir_t;
  hit_pass  : 0..HIT_PASS_LIMIT;
  hit_bank  : bank_t;

  -- registered legality flags
  f_act     : array [bank_t] of boolean;
  f_col     : array [bank_t] of boolean;
  f_pre     : array [bank_t] of boolean;
  r_act     : boolean;
  r_rd      : boolean;
  r_wr      : boolean;

  pos       : pos_t;

  dram      : array [bank_t] of dram_rec;
  d_ccd_l   : array [bank_t] of timer_t;
  d_rrd     : timer_t;
  d_ccd     : timer_t;
  d_wtr     : timer_t;
  d_rtw     : timer_t;

  progress  : boolean;
  stale     : 0..STALE_FRAMES;

  -- within one cycle only, undefined between cycles
  kind        : cmd_t;
  served      : boolean;
  held        : boolean;
  oldest      : entry_t;
  oldest_set  : boolean;
  rrd_0       : timer_t;
  ccd_0       : timer_t;
  wtr_0       : timer_t;
  rtw_0       : timer_t;
  act2_0      : boolean;

-- ----------------------------------------------------------------------
-- Frame template
-- ----------------------------------------------------------------------

-- One streaming slot over every bank, then one critical slot
function crit_slot(p : pos_t) : boolean;
begin
  return p >= STREAM_SLOT;
end;

function slot_left(p : pos_t) : 0..FRAME;
begin
  if crit_slot(p) then return FRAME - p; endif;
  return STREAM_SLOT - p;
end;

-- Bank groups: each bank is a group of its own
function group(b : bank_t) : bank_t;
begin
  return b;
end;

function max(a : timer_t; b : timer_t) : timer_t;
begin
  if a > b then return a; endif;
  return b;
end;

function dec(t : timer_t) : timer_t;
begin
  if t > 0 then return t - 1; endif;
  return 0;
end;

-- ----------------------------------------------------------------------
-- Readiness
-- ----------------------------------------------------------------------

function carried_bank(b : bank_t) : boolean;
begin
  return exists e : entry_t do win[e].valid & win[e].carry & win[e].bank = b endexists;
end;

function eligible(e : entry_t) : boolean;
begin
  if win[e].carry then return true; endif;
  if win[e].cls = CRIT then return crit_slot(pos); endif;
  return !crit_slot(pos) & !carried_bank(win[e].bank);
end;

function free_of_deps(e : entry_t) : boolean;
begin
  return forall o : entry_t do !dep[e][o] endforall;
end;

function dir_masked(d : dir_t) : boolean;
begin
  return pass = PASS_LIMIT & pass_dir = d;
end;

function col_ready_but_turn(e : entry_t) : boolean;
begin
  return win[e].valid & eligible(e) & free_of_deps(e) & win[e].hit & f_col[win[e].bank];
end;

-- An older entry waiting for another row of the bank
function row_waiter(e : entry_t) : boolean;
begin
  return win[e].valid & eligible(e) & free_of_deps(e) & !win[e].hit & bank[win[e].bank].open;
end;

function passes_waiter(e : entry_t) : boolean;
begin
  return exists o : entry_t do
    row_waiter(o) & older[o][e] & win[o].bank = win[e].bank
  endexists;
end;

function col_ready(e : entry_t) : boolean;
begin
  if !col_ready_but_turn(e) then return false; endif;
  if ROW_ORDER & hit_pass = HIT_PASS_LIMIT & hit_bank = win[e].bank & passes_waiter(e) then
    return false;
  endif;
  if win[e].dir = RD then return r_rd & !dir_masked(RD); endif;
  return r_wr & !dir_masked(WR);
end;

function act_ready(e : entry_t) : boolean;
begin
  return win[e].valid & eligible(e) & free_of_deps(e) & !win[e].hit
       & f_act[win[e].bank] & r_act;
end;

function pre_ready(e : entry_t) : boolean;
begin
  if ROW_ORDER then
    if exists o : entry_t do
         win[o].valid & older[o][e] & win[o].hit & win[o].bank = win[e].bank & eligible(o)
       endexists then
      return false;
    endif;
  endif;
  return win[e].valid & eligible(e) & free_of_deps(e) & !win[e].hit
       & f_pre[win[e].bank] & !act2;
end;

-- Held only by the read/write turnaround
function turn_held(e : entry_t) : boolean;
begin
  if !col_ready_but_turn(e) then return false; endif;
  if win[e].dir = RD then return !r_rd; endif;
  return !r_wr;
end;

-- ----------------------------------------------------------------------
-- Shadow DRAM checks
-- ----------------------------------------------------------------------

procedure dram_act1(b : bank_t);
begin
  assert dram[b].state = CLOSED "ACT to a bank that is not closed";
  assert dram[b].rp = 0 "ACT inside tRP";
  assert d_rrd = 0 "ACT inside tRRD";
  dram[b].state := ACTIVATING;
  d_rrd := T_RRD;
end;

procedure dram_act2(b : bank_t; r : row_t);
begin
  assert dram[b].state = ACTIVATING "ACT-2 without ACT-1";
  dram[b].state := OPEN;
  dram[b].row   := r;
  dram[b].rcd   := T_RCD;
  dram[b].ras   := T_RAS;
end;

procedure dram_pre(b : bank_t);
begin
  assert dram[b].state = OPEN "PRE to a bank that is not open";
  assert dram[b].ras = 0 "PRE inside tRAS";
  assert dram[b].rtp = 0 "PRE inside tRTP";
  assert dram[b].wr = 0 "PRE inside tWR";
  dram[b].state := CLOSED;
  undefine dram[b].row;
  dram[b].rp := T_RP;
end;

procedure dram_col(b : bank_t; r : row_t; d : dir_t; ap : boolean);
begin
  assert dram[b].state = OPEN "column to a closed bank";
  assert dram[b].row = r "column to the wrong row";
  assert dram[b].rcd = 0 "column inside tRCD";
  assert d_ccd = 0 "column inside tCCD";
  assert d_ccd_l[group(b)] = 0 "column inside tCCD_L";
  if d = RD then
    assert d_wtr = 0 "read inside tWTR";
    dram[b].rtp := T_RTP;
    d_rtw := T_RTW;
  else
    assert d_rtw = 0 "write inside tRTW";
    dram[b].wr := T_WR;
    d_wtr := T_WTR;
  endif;
  d_ccd := T_CCD;
  d_ccd_l[group(b)] := T_CCD_L;
  if ap then
    dram[b].state := CLOSED;
    undefine dram[b].row;
    dram[b].rp := max(dram[b].ras, max(dram[b].rtp, dram[b].wr)) + T_RP;
    dram[b].rtp := 0;
    dram[b].wr := 0;
    dram[b].ras := 0;
  endif;
end;

procedure dram_tick();
begin
  for b : bank_t do
    dram[b].rp  := dec(dram[b].rp);
    dram[b].rcd := dec(dram[b].rcd);
    dram[b].ras := dec(dram[b].ras);
    dram[b].rtp := dec(dram[b].rtp);
    dram[b].wr  := dec(dram[b].wr);
    d_ccd_l[b]  := dec(d_ccd_l[b]);
  endfor;
  d_rrd := dec(d_rrd);
  d_ccd := dec(d_ccd);
  d_wtr := dec(d_wtr);
  d_rtw := dec(d_rtw);
end;

-- ----------------------------------------------------------------------
-- Window bookkeeping
-- ----------------------------------------------------------------------

procedure clear_hits(b : bank_t);
begin
  for e : entry_t do
    if win[e].valid & win[e].bank = b then win[e].hit := false; endif;
  endfor;
end;

procedure retire(e : entry_t);
begin
  for o : entry_t do
    older[o][e]    := false;
    older[e][o]    := false;
    same_row[o][e] := false;
    same_row[e][o] := false;
    dep[o][e]      := false;
    dep[e][o]      := false;
  endfor;
  undefine win[e];
  win[e].valid := false;
end;

procedure insert(e : entry_t; c : class_t; d : dir_t; b : bank_t; r : row_t; n : burst_t;
                 hit : boolean; carry : boolean);
begin
  win[e].valid := true;
  win[e].cls   := c;
  win[e].dir   := d;
  win[e].bank  := b;
  win[e].row   := r;
  win[e].left  := n;
  win[e].hit   := hit;
  win[e].carry := carry;
  for o : entry_t do
    if o != e & win[o].valid then
      older[o][e] := true;
      same_row[o][e] := win[o].bank = b & win[o].row = r;
      same_row[e][o] := same_row[o][e];
      dep[e][o] := same_row[o][e] & win[o].cls = c & (win[o].dir = WR | d = WR);
    endif;
  endfor;
end;

-- Flags for the next cycle, one set per outcome of the pick
procedure precompute(rrd_n : timer_t; ccd_n : timer_t; wtr_n : timer_t; rtw_n : timer_t; act2_n : boolean);
begin
  for b : bank_t do
    f_act[b] := !bank[b].open & bank[b].act_wait = 0;
    f_col[b] := bank[b].open & bank[b].col_wait = 0 & ccd_l[group(b)] = 0;
    f_pre[b] := bank[b].open & bank[b].pre_wait = 0;
  endfor;
  r_act := rrd_n = 0 & !act2_n;
  r_rd  := ccd_n = 0 & wtr_n = 0;
  r_wr  := ccd_n = 0 & rtw_n = 0;
end;

-- ----------------------------------------------------------------------
-- One core cycle: pick, insertion, then timers and flags
-- ----------------------------------------------------------------------

procedure pick_phase();
var col_found : boolean;
    row_found : boolean;
    pick      : entry_t;
begin
  -- oldest entry, for the wait bound
  oldest_set := false;
  for e : entry_t do
    if win[e].valid & forall o : entry_t do !(win[o].valid & older[o][e]) endforall then
      oldest := e;
      oldest_set := true;
    endif;
  endfor;

  -- two oldest-ready selects, column wins
  col_found := false;
  for e : entry_t do
    if col_ready(e) & forall o : entry_t do !(col_ready(o) & older[o][e]) endforall then
      pick := e;
      col_found := true;
    endif;
  endfor;
  row_found := false;
  if !col_found then
    for e : entry_t do
      if (act_ready(e) | pre_ready(e))
         & forall o : entry_t do !((act_ready(o) | pre_ready(o)) & older[o][e]) endforall then
        pick := e;
        row_found := true;
      endif;
    endfor;
  endif;

  kind := NO_CMD;
  if col_found then
    kind := COL;
  elsif row_found then
    if act_ready(pick) then kind := ACT; else kind := PRE; endif;
  endif;

  -- turnaround pass count
  held := exists e : entry_t do turn_held(e) endexists;
  if kind = COL then
    if exists e : entry_t do turn_held(e) & win[e].dir != win[pick].dir & older[e][pick] endexists then
      if pass_dir = win[pick].dir then
        if pass < PASS_LIMIT then pass := pass + 1; endif;
      else
        pass_dir := win[pick].dir;
        pass := 1;
      endif;
    elsif pass_dir != win[pick].dir then
      pass := 0;
    endif;
  endif;

  -- row-hit pass count
  if ROW_ORDER then
    if kind = COL then
      if passes_waiter(pick) then
        if hit_pass > 0 & hit_bank = win[pick].bank then
          if hit_pass < HIT_PASS_LIMIT then hit_pass := hit_pass + 1; endif;
        else
          hit_bank := win[pick].bank;
          hit_pass := 1;
        endif;
      endif;
    elsif kind = PRE then
      if hit_pass > 0 & hit_bank = win[pick].bank then
        hit_pass := 0;
        undefine hit_bank;
      endif;
    endif;
  endif;

  -- rank state without this cycle's pick
  rrd_0  := dec(rrd);
  ccd_0  := dec(ccd);
  wtr_0  := dec(wtr);
  rtw_0  := dec(rtw);
  act2_0 := act2 & kind = COL;

  -- command lane: column, else a pending ACT-2, else the row command
  assert !(act2 & (kind = ACT | kind = PRE)) "two commands in one lane slot";
  if act2 & kind != COL then
    dram_act2(act2_bank, bank[act2_bank].row);
    bank[act2_bank].col_wait := T_RCD;
    bank[act2_bank].pre_wait := T_RAS;
    act2 := false;
    undefine act2_bank;
  endif;

  served := false;

  if kind = COL then
    alias e : win[pick] do
      -- order of one address within a class
      for o : entry_t do
        if win[o].valid & older[o][pick] & win[o].cls = e.cls & win[o].bank = e.bank
           & win[o].row = e.row & (win[o].dir = WR | e.dir = WR) then
          error "class order broken on one address";
        endif;
      endfor;

      dram_col(e.bank, e.row, e.dir, e.cls = CRIT);
      ccd := T_CCD;
      ccd_l[group(e.bank)] := T_CCD_L;
      if e.dir = RD then
        rtw := T_RTW;
        bank[e.bank].pre_wait := max(bank[e.bank].pre_wait, T_RTP);
      else
        wtr := T_WTR;
        bank[e.bank].pre_wait := max(bank[e.bank].pre_wait, T_WR);
      endif;

      -- critical entries close the row with auto-precharge
      if e.cls = CRIT then
        bank[e.bank].open := false;
        undefine bank[e.bank].row;
        bank[e.bank].act_wait := bank[e.bank].pre_wait + T_RP;
        bank[e.bank].pre_wait := 0;
        clear_hits(e.bank);
      endif;

      if oldest_set then served := pick = oldest; endif;
      if e.left = 1 then
        retire(pick);
      else
        e.left := e.left - 1;
      endif;
    endalias;

  elsif kind = ACT then
    alias e : win[pick] do
      dram_act1(e.bank);
      bank[e.bank].open := true;
      bank[e.bank].row := e.row;
      bank[e.bank].col_wait := T_MAX;
      rrd := T_RRD;
      act2 := true;
      act2_bank := e.bank;
      if e.cls = CRIT then e.carry := true; endif;
      e.hit := true;
      for o : entry_t do
        if same_row[pick][o] then win[o].hit := true; endif;
      endfor;
    endalias;

  elsif kind = PRE then
    dram_pre(win[pick].bank);
    bank[win[pick].bank].open := false;
    undefine bank[win[pick].bank].row;
    bank[win[pick].bank].act_wait := T_RP;
    clear_hits(win[pick].bank);
  endif;
end;

procedure end_phase();
begin
  -- the oldest entry must issue a column command within each few frames
  if oldest_set then
    if served | !win[oldest].valid then progress := true; endif;
  endif;
  if pos = FRAME - 1 then
    if progress | !exists e : entry_t do win[e].valid endexists then
      stale := 0;
    else
      assert stale < STALE_FRAMES "oldest entry waits a whole frame and more";
      stale := stale + 1;
    endif;
    progress := false;
  endif;

  -- timers and registered flags
  for x : bank_t do
    bank[x].act_wait := dec(bank[x].act_wait);
    if !(act2 & act2_bank = x) then bank[x].col_wait := dec(bank[x].col_wait); endif;
    bank[x].pre_wait := dec(bank[x].pre_wait);
    ccd_l[x] := dec(ccd_l[x]);
  endfor;
  rrd := dec(rrd);
  ccd := dec(ccd);
  wtr := dec(wtr);
  rtw := dec(rtw);
  dram_tick();

  if LATE_SELECT then
    precompute(rrd, ccd, wtr, rtw, act2);
  else
    precompute(rrd_0, ccd_0, wtr_0, rtw_0, act2_0);
  endif;

  if !held then pass := 0; endif;
  if hit_pass > 0 then
    if !exists e : entry_t do row_waiter(e) & win[e].bank = hit_bank endexists then
      hit_pass := 0;
      undefine hit_bank;
    endif;
  endif;

  -- critical entries left at the end of a critical slot carry over
  if CARRY_AT_SLOT_END & pos = FRAME - 1 then
    for e : entry_t do
      if win[e].valid & win[e].cls = CRIT then win[e].carry := true; endif;
    endfor;
  endif;
  if pos = FRAME - 1 then pos := 0; else pos := pos + 1; endif;

  undefine kind;
  undefine served;
  undefine held;
  undefine oldest;
  undefine oldest_set;
  undefine rrd_0;
  undefine ccd_0;
  undefine wtr_0;
  undefine rtw_0;
  undefine act2_0;
end;

-- ----------------------------------------------------------------------
-- Start and inputs
-- ----------------------------------------------------------------------

startstate "idle"
begin
  for e : entry_t do
    undefine win[e];
    win[e].valid := false;
    for o : entry_t do
      older[e][o]    := false;
      same_row[e][o] := false;
      dep[e][o]      := false;
    endfor;
  endfor;
  for b : bank_t do
    undefine bank[b].row;
    bank[b].open     := false;
    bank[b].act_wait := 0;
    bank[b].col_wait := 0;
    bank[b].pre_wait := 0;
    ccd_l[b]         := 0;
    undefine dram[b].row;
    dram[b].state := CLOSED;
    dram[b].rp    := 0;
    dram[b].rcd   := 0;
    dram[b].ras   := 0;
    dram[b].rtp   := 0;
    dram[b].wr    := 0;
    d_ccd_l[b]    := 0;
  endfor;
  rrd := 0; ccd := 0; wtr := 0; rtw := 0;
  d_rrd := 0; d_ccd := 0; d_wtr := 0; d_rtw := 0;
  act2 := false;
  undefine act2_bank;
  pass := 0;
  pass_dir := RD;
  hit_pass := 0;
  undefine hit_bank;
  precompute(0, 0, 0, 0, false);
  pos := 0;
  progress := false;
  stale := 0;
end;

rule "cycle"
  true
==>
begin
  pick_phase();
  end_phase();
end;

ruleset e : entry_t; c : class_t; d : dir_t; b : bank_t; r : row_t; n : burst_t do
  rule "cycle with insertion"
    !win[e].valid & (c = STREAM | n = 1)
  ==>
  var hit_before : boolean;
      hit        : boolean;
      carry      : boolean;
  begin
    hit_before := bank[b].open & bank[b].row = r;
    pick_phase();

    -- row-hit bit from the state after the pick
    if HIT_AFTER_PICK then
      hit := bank[b].open & bank[b].row = r;
    else
      hit := hit_before;
    endif;
    carry := c = CRIT
           & ((crit_slot(pos) & slot_left(pos) <= CARRY_WINDOW) | (!crit_slot(pos) & pos < INSERT_DELAY));
    insert(e, c, d, b, r, n, hit, carry);

    end_phase();
  end;
endruleset;
