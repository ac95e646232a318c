=========================================
DMC frame controller: design review
=========================================

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below is a concrete case that broke the plan, with its severity, the fix
now in the specification, and the bench run (``+test=NAME``) or layout run that covers it. A second review of
the plan added cases C1 to C6. The plans of releases 1.1 and 1.2 were reviewed in the same way, and the release
before each was read as a block hand-off (sections 2 and 3).

1. Findings
===========

The table lists every finding in the order it was raised.

=====  ========  ===========================================================  ==========================================================  ================================
Case   Severity  Failing case                                                 Fix                                                         Cover
=====  ========  ===========================================================  ==========================================================  ================================
R1     serious   Both channels stream 16-burst writes; a single-port buffer   Two write macros per channel on opposite phases take        bench ``writes``, ``workload``
                 writes every other cycle, so each channel gets one write     alternate bursts; the write-data port takes a beat a cycle  (column gap figure)
                 column every 4 cycles
R2     serious   ACT to bank 0 picked in cycle 10; bank 1's flags come from   Registered rank legality vector, precomputed for each       bench ``bank``; DRAM model on
                 cycle-10 timers, so its ACT breaks ACT-to-ACT spacing        outcome and selected late                                   every run
R3     serious   A 16-burst write to bank 2 row 0x100 col 0, then a read of   Same class, same bank and row, either a write: the younger  bench ``order``
                 col 5; no dependency, the read returns stale data            entry depends on the older
R4     serious   Auto-precharge closes bank 5 in cycle t while an entry for   An inserted entry takes its row-hit bit from the bank       bench ``bank``; pick model
                 bank 5 is inserted with a stale row-hit bit and never        state after that cycle's pick
                 issues
R5     serious   Reads of ID 5 on A and then B; B returns first under the     Per-class table of reads in flight by ID hash holds a       bench ``ids``
                 same ID                                                      read whose hash is in flight on the other channel;
                                                                              ``rr_last`` and ``rr_err`` added
R6     moderate  A critical read accepted in the last cycles of a critical    Carry-over for critical entries near the slot end           bench ``crit_latency``
                 slot waits for the next critical slot
R7     moderate  A read stream keeps turnaround open; an older write never    An entry held only by turnaround is passed by at most 8     bench ``turnaround``
                 issues and writes block ``st_req``                           column commands of the other direction
R8     minor     A 16-burst descriptor at column 56 runs past the page        Bursts wrap to column 0 of the same row                     bench ``order``
R9     serious   Core reset with bank 3 open: ACT into an open bank, old      Precharge-all with timers at maximum after release; core    bench ``reset_core``
                 reads return after release, a ready completes a handshake    reset synchronized into the read lanes; minimum length
                 in reset                                                     covers read latency; readies gated by the reset
R10    serious   rx reset mid-read: unsynchronized clear of the core FIFO     rx reset synchronized into the core; the read side follows  bench ``reset_rx``,
                 side, Gray pointer jump, reads never return                  the synchronized write pointer; outstanding reads           ``reset_all``; sign-off
                                                                              complete with ``rr_err``                                    crossings
R11    serious   Template macros hold X at power-up and the lane goes X;      Run enable clear at reset; two frames per macro, switched   bench ``template``;
                 rewriting a running frame walks into unwritten entries       at a frame boundary                                         four-state reset simulation
R12    serious   Lane clocks checked with 8 ps setup uncertainty instead of   Lane clocks take the full 25/8 ps                           sign-off timing of the TX ports;
                 25 ps                                                                                                                    lane table
R13    moderate  In shift the cfg divider shifts data and the gate drops      Gate test enable is ``scan_en``; divider takes the          scan shift simulation; bench
                 scan clock pulses; with the divider in reset cfg flops       asynchronous core reset and the gate passes every edge      ``reset_core``
                 never reset                                                  while it is held
R14    minor     A critical write with 3 in its bursts field: one beat        The field is ignored on the critical port; one beat         bench ``order``
                 taken, four sent, later writes land wrong
R15    serious   TX data path trails its clock path by 39 to 68 ps at SS      Lane flops, gate, matched delay and port buffers of a lane  sign-off output timing; lane
                                                                              on one leaf net in one threshold flavour                    table at SS and FF
R16    serious   rx insertion through a scan mux and one buffer is over       No mux on the rx trees; rx chains shift on their own pins   rx insertion and spread script
                 100 ps
R17    serious   Combinational ready on the request ports; 58 ps budget       Two-entry register slices on every fabric port              placed and sign-off timing of
                                                                                                                                          the fabric ports
R18    moderate  The core tree had no budget; stock SRAM clock spread of      Stage budget of 360 ps, LVT or SLVT clock cells, SRAM       core insertion and skew script
                 165 ps                                                       clock pins on the register tree
R19    moderate  A leaf-level cfg gate breaks 450 ps once core latency        The cfg gate is on the trunk with its own subtree           cfg insertion figure; hold at FF
                 passes 350 ps
R20    minor     The basis of 62% utilization was unstated                    Core sized from the routed first full pass, cells and       utilization script
                                                                              macros over the core
C1     serious   Streaming write W waits for 16 free beats; later critical    Writes reserve buffer space strictly in acceptance order    bench ``writes``; ordering model
                 writes take every freed beat; W's data is first on the       across both ports
                 port, so the port deadlocks
C2     serious   Back-to-back bursts of one entry at 2-cycle spacing break    Same-bank-group column timer (TIMING_CCDL, 4); the window   bench ``bank``, ``workload``;
                 same-bank-group column spacing at this data rate             alternates bank groups to keep one column every 2 cycles    DRAM model
C3     serious   rx reset asserts asynchronously into running core flops;     rx reset synchronized into ``core_clk`` on both edges;      bench ``reset_rx``,
                 some see it and some do not, a read is never completed       FIFO pointers are never reset by it                         ``reset_all``
C4     serious   A short rx reset: old read data arrives after release and    Minimum rx reset of 64 cycles covers read latency,          bench ``reset_rx``
                 is returned for a new read                                   synchronizers and pipeline; reads blocked during it
C5     moderate  Critical reads accepted in the last two cycles of a slot     Carry-over decided by the acceptance cycle; every critical  bench ``crit_latency``
                 are inserted after it and not carried; an ACT near the end   entry whose ACT issued carries until its column command
                 leaves its column command stranded
C6     moderate  Single-burst writes alternating A, B: each buffer writes     One-beat holding register in front of each write macro      bench ``writes``
                 only on its phase, so the port takes two beats in three
                 cycles
=====  ========  ===========================================================  ==========================================================  ================================

2. Release 1.1
==============

The plan of release 1.1 (refresh postponement as a functional ECO on the routed release 1.0 database) was
reviewed the same way before work on it began, and release 1.0 was read as a block hand-off. The table lists
their findings. Runs named ``release_1_1`` are recorded in ``runs/release_1_1.rst``.

=====  ========  ===========================================================  ==========================================================  ================================
Case   Severity  Failing case                                                 Fix                                                         Cover
=====  ========  ===========================================================  ==========================================================  ================================
E1     serious   The debt ANDed into the PREA and REFA terms changes the      The debt acts only on the next state of the refresh state   ECO cell count against its
                 next state of every bank timer and legality flag, so the     machine (release encoding); PREA and REFA are unchanged     target; changed-register list
                 patch cone takes in the one-cycle pick loop                                                                              (``release_1_1``)
E2     serious   A core reset with 6 refreshes owed and the lost bit set      A core reset sets both lost bits, and a cleared run         bench ``refresh_reset``
                 restarts with debt 0 and the bit clear, so eight more        enable sets its channel's bit                               (run ``reset_core``)
                 postponements go unreported
E3     serious   A 400-cycle refresh slot with debt 2 issues its second REFA  An extra REFA only while more than TIMING_RFC cycles of     bench ``refresh_crit``
                 near cycle 360; its RFC holds every ACT into the next        the slot are left                                           (run ``crit_latency``)
                 critical slot, which misses its 8-cycle latency
E4     serious   Setup repair upsizes a start cell among locked neighbours,   Repair by new buffers and by resizing new cells; start      sign-off ``frozen`` of
                 detailed placement moves it, the frozen placement fails      cells locked and kept from repair                           ``dmc_1_1``
E5     serious   The ECO's detailed route moves the core_clk trunk near the   Changed nets routed with clock and lane nets held as        ``make eco-figures``, lane table
                 new cells; the insertion that integration balances against   special nets; clock and lane figures held within 2 ps of    of the ECO layout
                 shifts with no check failing                                 release 1.0
M1     moderate  A lane clock gate moved off the leaf of its data flops by a  Bench check of the same-edge relation at the pins of every  every bench run;
                 later tree leaves the TX lane multicycles assumed            lane                                                        ``make bench-lane-selftest``
M2     minor     The clamp of a template slot shorter than the minimum is     The ``template`` run programs slots of length 3 and 0       bench ``template``; coverage
                 never run
=====  ========  ===========================================================  ==========================================================  ================================

The postponement depth of eight counts tREFI intervals, not slots, so the template rule of one refresh slot per
tREFI stays (DMC specification, section 4.6).

Static IR drop was not part of the reviews, since the plan gave no feed points. The plan now feeds VDD and VSS
at assumed bump sites on a 50 um grid, and sign-off's IR check covers it.

3. Release 1.2
==============

The plan of release 1.2 (the forwarded-clock drain and the write-latency rule as a functional ECO on the routed
release 1.1 database) was reviewed in the same way before work on it began, and release 1.1 was read as a block
hand-off. Cases F1 to F3 come from the review of the plan and H1 to H5 from the reading of release 1.1. The table
lists them with the fix, or the reason for none.

=====  ========  ===========================================================  ==========================================================  ================================
Case   Severity  Failing case                                                 Fix                                                         Cover
=====  ========  ===========================================================  ==========================================================  ================================
F1     serious   TIMING_WL 15, a WR at the pins at edge T+1, both run         A write keeps the WL in force when it issued: a delay-line  bench part that clears both run
                 enables cleared at edge T, TIMING_WL written to 4 at edge    stage loads only when a write enters it                     enables inside a write's WL
                 T+6. The write is at delay stage 6, reaches stage 1 at                                                                   window and writes TIMING_WL in
                 T+11, and stage 0 loads deselect at T+12, since the entry                                                                the next access; data checked,
                 stage follows TIMING_WL and loads every cycle. Its data                                                                  run drained
                 never leaves and its buffer slot is never freed, so every
                 later write waits until a core reset
F2     serious   The TX lane pins have +0.43 ps setup and +0.91 ps hold in    New wiring kept out of the lane band but for its last       lane table and sign-off slack
                 1.1, so a lane figure that moves by 1 ps passes a 2 ps ECO   link; tracks beside every TX lane net blocked in the ECO    check on the 1.2 layout
                 target and fails sign-off. The new cone ends at the enable   route; TX lane slack of zero or more at SS and FF on the
                 flops among the lane nets, and in 1.1 a held net gained      ECO's extracted wires
                 4.3 fF from two new neighbours
F3     minor     A chain spread of 1 forces 40 separate insertions and 80     Each group of new registers stitched as one segment on its  chain lengths in the scan shift
                 cross-leaf links (about 23 hold buffers at the release's     own leaf, with a chain spread of up to about 22 flops;      simulation; ``cells_added``
                 rate), more than a target of twice the cone plus 40          cell target of twice the cone plus twice the swapped        goal
                 allows                                                       registers
H1     serious   RUN cleared in mid-traffic: a command or write beat          Release 1.2: the forwarded clocks run until the command     new bench parts; the lane
                 reaches the pins after its forwarded clock has stopped       and write-data pipeline is empty and an idle word has       check's count outside a core
                 and is lost. The lane check counted words changing after     left (DMC specification, section 6.1)                       reset asserted to be zero
                 their clock stopped in runs ``bank`` and ``errors``, and
                 tolerated them
H2     moderate  The 40 registers of 1.1 are off the scan chains, so scan     Release 1.2 stitches them, with its own 4, into the chains  scan shift simulation
                 test does not cover their cones                              that pass their leaves
H3     minor     Six top-row macros sit 18 nm past the core's top edge        At the next re-implementation, not in an ECO: macros        none yet; listed
                 (inside the die), moved onto the track grid by the tree      placed on the track grid at the floorplan, and the check
                 step; the floorplan check reads the placed database only     run on the routed layout
H4     moderate  Two mutants of the 1.1 refresh logic (``refa_again``         Both run through the bench in release 1.2, with the         that run
                 without its room term, ``ref_lost`` reset to 0) were         outcome in its run record
                 called equivalent by reasoning and never run
H5     minor     7,993 hold buffers (7.0% of the standard cells) remain       None in 1.2. Area recovery is a release of its own, with    none
                                                                              the bench locked first; listed
=====  ========  ===========================================================  ==========================================================  ================================
