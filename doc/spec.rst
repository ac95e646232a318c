=====================================
DMC frame controller: specification
=====================================

1. Design
=========

``dmc`` is the frame controller of one LPDDR5X x32 subsystem of an automotive vision SoC. It serves two x16
channels, A and B, from two fabric request ports, and drives each channel's PHY through source-synchronous
lanes. Streaming engines and critical cores share the DRAM through a frame template: each channel walks a list
of slots, long bank-interleaved slots for streaming traffic and short closed-page slots for critical traffic,
with refresh slots between them. The block is implemented flat on ASAP7 at 1.2 GHz (``core_clk`` period
0.833 ns) with 18 SRAM macros. Ports, descriptors, registers and ordering rules are given in the DMC interface
document, which this specification assumes.

The sizing parameter ``WINDOW_ENTRIES`` sets the scheduling window of each channel (12 to 32 entries, 32 by
default). It is set once, after the first synthesis, and is 12 in this implementation.

The RTL is frozen at commit 58c2f32. A later change to it needs a reason from a report, a review or a failing
test. One change has been made since: the slot register of the command transmitter's write delay line became
a packed array (commit d8c5093), because the register-by-register comparison with the RTL could not pair the
rows of the unpacked array, which synthesis had joined. Its function is unchanged.

Releases 1.1 and 1.2 change the RTL as functional ECOs, each on the routed layout of the release before it, for
the findings given in the DMC design review, sections 2 and 3. Release 1.1 adds refresh postponement (section
4.7). Release 1.2 changes the forwarded-clock enable and the write delay line of the command transmitter
(sections 6.1 and 6.2). Release 1.3 is a new layout of the RTL with the changes of both, and changes the
window's insertion (section 4.1). Release 1.4 is a new layout again: it keeps the writes that depend on no
waiting read moving through a read-lane reset (sections 4.1, 4.3, 4.5 and 9), and takes no head of a class while
the other queue of the class refills its head (section 4.1).

1.1 Size
--------

The requirements estimate about 85,000 placed cells. Trial synthesis gave 127,226 cells at 32 window entries,
105,022 at 20 and 92,581 at 12, so even at the bottom of the range the block is above the estimate. The planned
size is therefore corrected to the count at 12 entries: about 97,000 synthesized standard cells, and about
114,000 after layout. The layout adds one output inverter to each of the 23,170 flops, because every ASAP7 scan
flop has only an inverted output, and about 9,000 hold buffers. Neither the design nor its function is padded
or cut to meet the estimate.

The synthesized cells are given by unit in the following table, from ``make synth-units``. That run optimises
the logic across the unit borders and then groups the cells back into the units, so its total (95,532 standard
cells) is within 1.2% of the flat netlist's (96,702). Logic that could not be placed in one unit is counted
under the top level. Macros are not counted.

==================  =========  ==========  ======  ========
Unit                Instances  Cells       Share   Flops
==================  =========  ==========  ======  ========
dmc_reorder         2          22,690      23.8%   5,970
dmc_rx              2          16,183      16.9%   4,926
dmc_window          2          11,153      11.7%   2,360
dmc_bank_state      2          9,622       10.1%   1,828
Top level           1          7,167       7.5%    0
dmc_desc_queue      8          6,412       6.7%    1,808
dmc_wbuf            2          5,436       5.7%    1,908
dmc_ingress         1          5,153       5.4%    994
dmc_reg_slice       4          3,900       4.1%    1,242
dmc_cmd_tx          2          3,426       3.6%    1,038
dmc_wd_steer        1          1,694       1.8%    434
dmc_cfg             1          967         1.0%    273
dmc_compositor      2          848         0.9%    150
dmc_frame_seq       2          693         0.7%    214
Wrappers, others    --         188         0.2%    25
Total                          95,532              23,170
==================  =========  ==========  ======  ========

The estimate was lowest where bursts are held in flops. The read capture path keeps its eight-burst FIFO of
256-bit words in flops (about 2,050 flops a channel). Each reorder unit keeps its in-flight read list, the ID
and state bits of the 64 slots of each class, and a 256-bit holding register ahead of its macros in flops. Together these two units take 41% of the cells and
47% of the flops. The window's matrices grow with the square of ``WINDOW_ENTRIES`` and are already at their
smallest.

2. Data flow
============

A descriptor is accepted into its port's two-entry register slice. The ingress decodes the slice head, checks
room in its queue and in its buffer, reserves the buffer space and pushes it into one of eight descriptor
queues, by channel, class and direction. A read that cannot be taken at once moves to its port's buffer of 8
waiting reads, so the descriptors behind it go on (DMC interface document, section 2). Each channel's window takes descriptors from the heads of its four
queues and holds them, decoded, until all their bursts have issued. The compositor of the channel picks one
command a cycle from the window against the bank and rank timers, within the slot that the frame sequencer
presents. The command transmitter encodes the pick onto the command lane and sends write data from the write
buffer ``WL`` cycles later. Read data comes back on the read lanes, crosses into ``core_clk`` through an
asynchronous FIFO and is written into the reorder buffer slot that the read reserved. The read-return arbiter
returns bursts from the four reorder buffers in acceptance order within each channel and class.

The units are listed below, one module a file.

==================  =====  ================================================================================
Module              Count  Function
==================  =====  ================================================================================
dmc_ingress         1      Register slices of the request ports, waiting reads, decode, reservations,
                           sequence numbers, write acceptance order, read-ID table
dmc_wd_steer        1      Write-data slice; steers beats in acceptance order to the write buffers
dmc_desc_queue      8      SRAM FIFO of one channel, class and direction, with a bypass when empty
dmc_window          2      Entries, age, same-bank-row and dependency matrices, insertion
dmc_bank_state      2      Open rows and timers of 16 banks, rank timers, legality flags
dmc_compositor      2      Pick loop: readiness, oldest-ready select, command output, state update
dmc_frame_seq       2      Template memory and slot sequencing
dmc_wbuf            2      Two write-buffer macros of a channel with their holding registers
dmc_cmd_tx          2      Command lane, write lanes with write DBI, lane clock gates
dmc_rx              2      Read capture on ``rx_clk``, read DBI, asynchronous FIFO into ``core_clk``
dmc_reorder         2      In-flight read list and the two reorder buffers of a channel
dmc_rr_arb          1      Round-robin return over the four reorder buffers, with a two-entry slice
dmc_cfg             1      AXI4-Lite slave and registers on ``cfg_clk``
dmc_clk_rst         1      Core root clock select, ``cfg_clk`` gate, reset synchronizers
==================  =====  ================================================================================

SRAMs, clock gates, the clock select and synchronizers are used only through the wrappers ``dmc_sram_256x64``,
``dmc_sram_128x64``, ``dmc_sram_64x256``, ``dmc_clk_gate``, ``dmc_clk_mux``, ``dmc_sync`` and
``dmc_reset_sync``. Shared types and constants are in ``dmc_pkg``.

3. Latency
==========

A critical read to an idle bank, accepted in a critical slot with empty queues and no other traffic, moves as
the table shows. Cycle 0 is the acceptance.

=====  ==========================================================================
Cycle  Event
=====  ==========================================================================
0      ``cr_req`` handshake; the descriptor enters the register slice
1      Decoded and reserved; pushed into the empty critical queue's head register
2      Inserted into the window with its row-hit bit and matrices
3      Picked; ACT1 registered at the compositor output
4      Encoded and registered in the command-lane output flops
5      ACT1 at the command-lane pins
=====  ==========================================================================

The latency is therefore 5 cycles against a limit of 8. A request that waits neither at its slice nor in its
queue is inserted two cycles after acceptance, and the carry-over rule of section 4.5 relies on that.

4. Scheduling
=============

4.1 Queues and insertion
------------------------

Each queue is a FIFO in one single-port macro (256 entries for streaming, 128 for critical) with a head
register and one prefetch register in flip-flops. A push into an empty queue goes straight to the head register.
The macro writes in even cycles and reads in odd cycles of a free-running phase, so a queue takes three pushes
back to back and one every two cycles when sustained. Its room output is registered and counts the descriptor
being pushed, so it is conservative by two entries.

A queue entry (``queue_entry_t``) holds bank, row, column, bursts minus one, buffer slot, sequence number and
ID. The ingress gives each descriptor an 11-bit sequence number counted per channel and class.

The window inserts at most one descriptor a cycle, a critical one when one can be inserted and otherwise a
streaming one. Each class holds at most ``WINDOW_ENTRIES - 4`` entries, which leaves four for the other class.
The reads of one class hold at most ``WINDOW_ENTRIES - 5``, which leaves one for a write of the class, and reads
of both classes at most ``WINDOW_ENTRIES - 2``, which leaves two for writes. While the core sees a read-lane
reset of the channel, no read is inserted, so reads that wait for the reset never hold more than these limits.
A limit is checked against the entries counted in the cycle before, with that cycle's insertion but not its
retirements.

Between the read and the write queue of one class, the window takes the head with the older sequence number
(modulo 2048). While a queue that holds entries has no head, because back-to-back pops emptied its head and
prefetch registers and a macro read is in flight, neither head of the class is taken. When that head is a read that cannot be inserted, the write head is inserted ahead of it if no
older read of the same class waiting in the read queue is for the write's bank and row. This keeps the ordering
rule of the DMC interface document, section 4.1. A count of the waiting reads of each bank lets a write to a
bank with none pass at once. Otherwise the read queue is searched. The search compares the head, prefetch and
push registers in every cycle and reads the macro in the odd cycles that the head does not need, from the
oldest entry on, until it meets an entry younger than the write. It starts two cycles after the write reaches
its queue head, takes two cycles for each entry in the macro, and starts again after a pop or a head read of
the read queue. A write that finds an older read of its bank and row stays at the head of its queue until a read
of its class is inserted, so the writes of its class accepted after it wait behind it.

4.2 Window
----------

Each entry holds its bank (one-hot), row, next column, bursts left, class, direction, buffer slot, ID,
write-data-ready bit, carry-over bit and row-hit bit. Three matrices relate the entries: age (row i has bit j
set when i is older than j), same bank and row, and dependency (i waits for j). All three are written at
insertion from comparisons of the new descriptor with every valid entry. A dependency is set when the entries
are in the same class with the same bank and row and either is a write. A dependency bit clears when the older
entry retires, which is when its last column command issues.

A new entry's row-hit bit is taken from the bank state after the pick of its own insertion cycle: an ACT in
that cycle to its bank and row sets it, a PRE or an auto-precharge to its bank clears it, and otherwise it
compares its row with the bank's open row. An ACT sets the row-hit bit of every entry in the same-bank-row row
of the picked entry; a PRE, PREA or auto-precharge clears the bits of every entry of that bank. These updates
land one cycle after the pick, which is safe because no row command to the same bank is picked in the cycle after another
and every timer is at least two cycles; this keeps the matrices out of the pick loop. Each matrix stores one
flip-flop per pair of entries.

A write entry is ready for its column commands once all its beats are in the write buffer. The write buffer
reports each write whose beats are complete by the slot of its first burst.

4.3 Pick loop
-------------

The pick loop is one core cycle. The bank state keeps registered legality flags: per bank ACT, column and PRE
allowed, and per rank ACT (row-to-row spacing and the four-activate window), read, write (turnaround and
column spacing), per bank group column allowed, and refresh allowed. In each cycle the next value of every flag
is computed both for no pick and for each kind of pick on each bank, and the pick selects among them late.
Every timer is at least two cycles, so a flag that a pick affects is always clear in the next cycle.

Each entry's readiness is an AND-OR of its one-hot bank with the bank flags, the rank and bank-group flags, its
row-hit bit, its slot eligibility, its write-data-ready bit and its dependencies. Two oldest-ready selects run
in parallel over the age matrix: column commands to open rows, and row commands (ACT to a closed bank, PRE of a
bank whose open row no valid entry of the same class hits). A column command wins. Row commands are not held
back by missing write data or by dependencies, so an ACT can be early; column commands wait for both. A hit
masked by the row-hit limit below does not hold a PRE back, and neither does a hit that waits on a dependency,
because the older entry it waits for holds the PRE unless it is masked itself. While the core sees a read-lane
reset of the channel, read entries take no row command and hold no PRE back, so a write to another row of their
bank can precharge it and issue. Such a read does not count as an entry waiting for another row either.

An ACT takes two command-lane slots. ACT1 goes out at the pick and ACT2 in the next slot that carries no column
command. While ACT2 is pending, no row command is picked.

A streaming entry issues its bursts back to back, one column command per pick, advancing its column (modulo 64)
and its buffer slot. Column commands on a channel are at least two cycles apart, and four apart within one bank
group (TIMING_CCDL), so a channel reaches one column command every two cycles only by alternating bank groups.
An entry held only by read/write turnaround is passed by at most 8 column commands of the other direction, after
which that direction is masked until the waiting direction issues or nothing waits. The count does not look at
age, so it also bounds the wait of a younger entry. Reads do not count as waiting during a read-lane reset.

Row hits that pass an entry waiting for another row of their bank are limited in a similar way. A streaming
entry is marked at insertion when a streaming entry for another row of its bank is in the window, and the mark
clears when its own ACT issues. A column command of a marked entry counts as a pass of its bank while a
streaming entry waits there for another row. After 8 passes, the column commands of marked entries to that
bank are masked until the bank closes. The waiting entry is then held back only by hits older than itself, so
its PRE issues once they have retired. A mark can outlive the entry that set it, so an entry older than the
waiting one is occasionally masked too and loses its row, which costs bandwidth but not progress. Critical
column commands carry auto-precharge and close their bank, so the limit applies to streaming entries only. The
passes are counted from the registered command, one cycle after the pick. This is early enough because a
column pick clears every column flag for one cycle.

4.4 Slots
---------

The frame sequencer presents the current slot's kind and bank mask and counts its remaining cycles. It reads the
next template entry ahead from its macro, so slots follow each other without a gap. Streaming entries are
eligible in streaming slots and critical entries in critical slots, each only for the slot's banks. Critical
column commands carry auto-precharge. In a refresh slot the compositor issues PREA once every bank's PRE timer
allows it, and REFA once every bank is closed and its ACT timer has expired; then nothing until the slot ends.
A REFA loads every bank's PRE timer with TIMING_RFC, so the PREA of a refresh slot that follows waits for the
all-bank refresh before it to end.

4.5 Carry-over
--------------

A critical entry gets the carry-over bit when it is inserted while its critical slot has 10 cycles or fewer
left, or in the 2 cycles after a critical slot ends. This covers a request accepted in the last 8 cycles of the
slot that waits neither at its slice nor in its queue. A bit given at insertion takes effect at once, also in
the critical slot itself and on any bank. At the end of a critical slot, every critical entry still in the
window also gets the bit, whether or not its bank was open or in the slot's bank mask. That bit is set in the
first cycle of the next slot and takes effect from its second cycle. A carried entry is eligible in streaming,
critical and idle slots, and waits through refresh slots. The slots after it leave its bank alone: other entries
of that bank are not eligible until it retires. A carried read does not hold its bank while the core sees a
read-lane reset of the channel, because it cannot issue until the reset ends. Carry-over bits are kept through a
RUN_X clear.

4.6 Template rules
------------------

Software must program frames that let every entry make progress. A REFA leaves every bank closed and blocks ACT and
PREA for TIMING_RFC cycles, so the slots of that time issue no command. A refresh slot issues its first REFA no
sooner than TIMING_RFC + TIMING_RP cycles, plus the command pipeline, after the previous REFA. A frame places one
refresh slot for each tREFI of the device (shorter intervals when the device is hot), because the refresh debt of
section 4.7 counts tREFI intervals.

In release 1.0 a refresh slot that ends before its first REFA issues no REFA and nothing reports the lost
refresh, so frames must space refresh slots further apart. Release 1.1 owes that refresh instead (section 4.7).
A streaming slot must be at least ``N * (1 + RCD + max(WR, RTP, RAS - RCD) + RP) + RCD + 2`` cycles long, where N
is the number of critical entries that can carry over onto one bank, or a streaming entry on a bank that carried
entries use can starve. The protocol model shows this bound at small timing values, at which WR is the largest
of the three terms.

4.7 Refresh postponement
------------------------

Release 1.1 keeps a refresh debt for each channel, from 0 to 8, which is the number of all-bank refreshes that
the device may have postponed. The first cycle of each refresh slot adds one to the debt and each REFA takes one
off. A refresh slot that ends before its first REFA therefore leaves one refresh owed.

After a REFA, a refresh slot issues another REFA when the debt is still above zero and more than TIMING_RFC
cycles of the slot are left at the REFA's pick. The extra REFA follows the previous one after TIMING_RFC cycles,
with no PREA between them, since every bank is still closed. Its refresh thus ends inside the slot, so the
slot after it keeps its latency (section 3). A slot without that room issues nothing more until it ends, as
in release 1.0, and the debt is repaid in later refresh slots. The first REFA of a slot is issued as in 1.0.

A refresh slot that starts with the debt at 8 cannot postpone its refresh further. That refresh is lost, the
debt stays at 8 and the channel's lost-refresh bit is set. The bit is sticky and is cleared by software
(register REFRESH in the DMC interface document, section 5), and a set in the same cycle as a clear wins.

The device keeps its data and its need for refresh through a core reset, while the block forgets the debt. A
core reset therefore clears both debts and sets both lost bits. While a channel's run enable is clear, its
debt is held at zero and its lost bit is set. Software clears the bits once it has brought the device to a
known refresh state.

The debt acts only on the next state of the refresh state machine, whose states and encoding are those of
release 1.0 (PREA, REFA, done). The PREA and REFA terms that feed the bank state and the pick loop are
unchanged, so the pick loop and its timing stay as in release 1.0. The state machine leaves REFA for done at
the first cycle in which an extra REFA would no longer have its room. The room is a registered compare of the
sequencer's remaining slot cycles with TIMING_RFC + 2, which covers the register and the state's own cycle. The
sum is registered too, since TIMING_RFC is a ``cfg_clk`` register and the compare must fit one ``core_clk``
cycle.

5. Memories
===========

All 18 macros are single-port ASAP7 fakeram views on ``core_clk``. Each macro writes on one phase of a two-cycle
rhythm and reads on the other. The read data of a macro is valid only in the cycle after the read, so it is
registered there.

=============================  ================  =====  ==========================================
Use                            Macro             Count  Instances
=============================  ================  =====  ==========================================
Streaming descriptor queues    fakeram_256x64    4      u_q_{a,b}_st_{rd,wr}/g_ram_256/u_ram/u_macro
Critical descriptor queues     fakeram7_128x64   4      u_q_{a,b}_cr_{rd,wr}/g_ram_128/u_ram/u_macro
Frame templates                fakeram7_128x64   2      u_seq_{a,b}/u_ram/u_macro
Write buffers                  fakeram7_64x256   4      u_wbuf_{a,b}/u_ram_{even,odd}/u_macro
Reorder buffers                fakeram7_64x256   4      u_rob_{a,b}/u_ram_{st,cr}/u_macro
=============================  ================  =====  ==========================================

Each channel's write buffer has 128 burst slots: slot s lives in the even macro when s is even and in the odd
macro otherwise, at address ``s >> 1``. The even macro writes in even cycles and the odd macro in odd cycles. A
one-beat holding register in front of each macro lets the steering write a beat in either phase, so the
write-data port takes one beat every cycle even when writes alternate between channels. Slots are reserved
at the ingress in acceptance order from an allocation pointer, and must be free for all the bursts of a
descriptor; they are freed out of order, when the burst's data has been read for its write command. A critical
write can hold a slot until the next critical slot; when the first busy slot in the way of the waiting write is
such a slot, the pointer steps past it, and the skipped slots are reused at the next wrap.

Each reorder buffer has 64 slots, reserved in acceptance order and freed in order when the burst moves into the
two-entry read-return slice, so up to 66 bursts of a channel and class can be accepted and not yet returned. A
read burst holds its slot for about 41 cycles from its pick to its return. At one read column command every two
cycles, about 21 slots are in flight, which leaves 43 for reads in the window: two 16-burst reads in different
bank groups fit beside those in flight, and a third waits at its port until slots return. The reorder unit keeps a
list of issued reads in command order (class, slot, ID, last), so that each returning burst is written into its
slot; a slot holds its ID, last and error bits in flip-flops.

The SRAM timing views are typical-only. Every figure that depends on them is an estimate, and they take a 10%
derate in timing.

6. PHY lanes
============

The compositor registers one command a cycle (``DES`` when it picks nothing). The command transmitter encodes it
into the command word of the DMC interface document, section 7, and registers it in the lane's output flops.
For a write, it reads the burst from the write buffer and sends it ``WL`` cycles after the command, with write
DBI. Each lane's output flops, clock gate and forwarded-clock buffer sit on one leaf of the core tree, in one
threshold flavour, so data leads its clock by a few picoseconds at both corners.

The three forwarded clocks of a channel (``tx_clk_X_ca``, ``tx_clk_X_wd0``, ``tx_clk_X_wd1``) are gated by one
enable register in the command transmitter (``run_q``), which drives the three lane clock gates. The lanes of a
channel therefore start and stop on the same edge.

The read lanes are captured on ``rx_clk_X`` by flops at their pins, decoded for DBI, assembled into 256-bit
bursts and written into an eight-burst asynchronous FIFO. Its pointers cross in Gray code through two-flop
synchronizers. The core side reads one burst at a time into the reorder unit.

6.1 Stopping a channel
----------------------

Clearing CTRL.RUN_X stops the compositor's picks at once, although an ACT2 still completes an ACT1 picked
before the clear. The enable's next state is RUN_X, or any word still in
the command or write-data pipeline of the channel: a command register that does not hold deselect, a valid stage
of the write delay line, a set bit in the first two stages of the burst schedule, or a set bit in
``drain_tail``. ``drain_tail`` is a two-stage copy of the last two burst-schedule stages. Those stages sit among
the lane flops, so the enable reads the copy instead, which is placed outside the south lane band to keep the
enable's fan-in away from the lane nets. The copy has no reset, because synthesis would otherwise merge it with
the burst schedule. A core reset clears it through the burst schedule within two cycles. The clock gates and the
lane clock trees are those of release 1.0.

Every command and write beat already issued therefore leaves on its lane with its own forwarded edge. Each lane
then carries at least one idle word on a forwarded edge (deselect on the command lane, ``en`` low on the write
lanes), and the clocks are held low.

Let T be the ``core_clk`` edge at which CTRL.RUN_X clears. The command pipeline takes one cycle and a burst two
beats, so the latest words reach the pins as the following table gives.

==========  ==============================================================================
Edge        Word at the pins
==========  ==============================================================================
T+1         Last command picked before the clear
T+2         ACT2 that completes an ACT1 at T+1
T+1+WL      First beat of a WR that was at the pins at T+1
T+2+WL      Second beat of that WR
T+3+WL      Idle word on the write lanes, on the last rising edge of the forwarded clocks
==========  ==============================================================================

The forwarded clocks thus give their last rising edge at T+WL+3 at the latest, 18 cycles after the clear at
WL 15, and none after it until RUN_X is set again. With nothing in flight the last edge is at T+1, as in
release 1.1, and with a command or an ACT2 in the pipeline it is at T+2 or T+3. The command lane carries
deselect on every edge after its last command, so it can carry several idle words while the write lanes drain.

Setting RUN_X again before the last forwarded edge keeps the clocks running, and a set on or after that edge
restarts them at the second edge after the set. Either way the channel starts as after any other set of RUN_X,
with its timers loaded with their register values and PREA issued when they allow. Those loaded timers already
cover the write-to-PRE time of a write issued before the clear. A core reset still clears the lanes and stops
the clocks (section 9).

6.2 Write latency
-----------------

A write keeps the write latency that was in force when it issued. It enters the delay line at stage WL - 4 and
moves down one stage a cycle to stage 0, where it requests its burst from the write buffer (section 11.5). A
stage loads a new entry only when a write enters it and otherwise takes the stage above it, so a write
already in the line passes a changed entry stage untouched. TIMING_WL can therefore be written as soon as both
run enables are clear, while the write lanes still drain.

6.3 Releases 1.0 and 1.1
------------------------

Releases 1.0 and 1.1 differ from release 1.2 in the command transmitter only, as the following table gives.

=============================  ==========================================  ========================================
Item                           Releases 1.0 and 1.1                        Release 1.2
=============================  ==========================================  ========================================
Forwarded-clock enable         RUN_X, one cycle later                      RUN_X, or a word in the command or
                                                                           write-data pipeline
Word in flight at a clear      Reaches the pins with no forwarded edge,    Leaves on its own edge, followed by an
                               and the PHY never takes it                  idle word
Last edge after the clear      T+1                                         T+WL+3 at the latest
Delay-line entry stage         Set by TIMING_WL as it stands, loaded       Loaded only when a write enters it
                               every cycle
TIMING_WL written with a       The write never leaves and its buffer       The write keeps its latency
write in the line              slot is never freed
=============================  ==========================================  ========================================

In releases 1.0 and 1.1 a RUN_X clear while a command is in the pipeline, or while the data of a WR issued up
to WL + 2 cycles before is still due, leaves the device with a WR without data or a missed command. Software
cannot always avoid that order, because error handling clears RUN in mid-traffic. A TIMING_WL write soon after
both run enables clear can also overwrite a write still in the delay line. Its write-buffer slot is then never
freed, so every later write waits until a core reset.

7. DRAM timing
==============

The timing registers and their reset values are given in the DMC interface document, section 5. The reset
values correspond to an LPDDR5X device at this clock, rounded up to whole core cycles:

=========  =======  ======  ==========================================
Register   ns       Cycles  Rule
=========  =======  ======  ==========================================
RCD        18       22      ACT to column command
RP         18       22      PRE to ACT
RAS        42       51      ACT to PRE
RRD        5        6       ACT to ACT
FAW        20       24      four ACTs
WTR        --       24      write to read, including write latency and burst
RTW        --       14      read to write
WR         --       53      write to PRE, including write latency and burst
RTP        7.5      9       read to PRE
RFC        280      336     refresh to ACT
CCDL       --       4       column to column in one bank group
WL         --       10      write command to data
=========  =======  ======  ==========================================

An auto-precharge counts as a PRE at the earliest cycle its bank's PRE timer allows after the column command.

8. Clocks and modes
===================

The clocks are listed below, with these names in the constraints.

==============================  ==================================================  ========
Clock                           Source                                              Period
==============================  ==================================================  ========
core_clk                        Port, south edge centre                             0.833 ns
cfg_clk                         Clock gate on the core root, enabled every other    1.666 ns
                                cycle (``u_clk_rst/u_cfg_gate``)
tx_clk_{a,b}_{ca,wd0,wd1}       Output ports, generated from the lane clock gates   0.833 ns
rx_clk_a, rx_clk_b              Ports                                               0.833 ns
scan_clk                        Port, through the core root select in shift mode    10 ns
==============================  ==================================================  ========

``cfg_clk`` is synchronous to ``core_clk``, and paths between them are timed both ways without exceptions.
The divider flop that enables the ``cfg_clk`` gate takes the asynchronous core reset, and the gate passes
every core edge while it is held, so ``cfg_clk`` flops see edges during reset. The gate's test enable is
``scan_en``. The read-lane clocks are asynchronous to ``core_clk`` and to each other.

The forwarded clocks of a channel run while RUN_X is set and, after it clears, until the words already issued
and one idle word on each lane have left (section 6.1). They are held low otherwise.

Each ``rx_clk`` tree has two branches from its port buffer and no mux. The capture flops of the lane sit at
their pins, one leaf buffer below the port buffer (within 100 ps at SS, spread within 20 ps a lane), since the
read lanes are timed from the ``rx_clk`` edge at the pins. The FIFO write side, about 2,050 flops a channel,
hangs below a buffer of its own with a built tree under it, so the capture flops arrive 35 to 60 ps before the
mean arrival of their domain at SS; the sign-off configuration lists them as clocked apart for pin timing.

The rx insertion limit of 100 ps and the spread limit of 20 ps apply to the capture flops alone. They bound
where the capture edge lies against the ``rx_clk`` edge at the pins, against which the PHY's read data is
budgeted (140 ps to 420 ps after the clock, DMC integration notes, section 3). The FIFO write side takes its
data from the capture flops in the same domain and passes it to ``core_clk`` only through Gray pointers and
held words, so its insertion moves no port timing. It is reported by ``make figures`` beside the capture
flops' figure and has no limit of its own.

The modes are ``func`` (``scan_mode`` 0, ``scan_en`` 0) and ``shift`` (both 1). In shift, the core and
``cfg_clk`` flops form 14 chains clocked by ``scan_clk`` through the root select, and each channel's read-lane
flops form one chain clocked from its own ``rx_clk`` pin. Synchronizer flops are not on the chains. Scan
outputs are gated by ``scan_mode``.

The registers that releases 1.1 and 1.2 added (the 40 refresh and configuration registers and the 4
``drain_tail`` flops) are swapped and stitched like every other flop since release 1.3. Release 1.2 stitched them
into the chains as one segment for each clock leaf, and release 1.1 left its 40 off the chains.

9. Resets
=========

``core_rst_n`` resets the ``core_clk`` and ``cfg_clk`` logic and the lane logic. It asserts asynchronously in
the core and is released through a synchronizer. It is also synchronized into both read-lane domains, where it
resets the capture logic and the FIFO write side. ``rx_rst_X_n`` resets the capture logic of channel X in its
own domain (asserted asynchronously, released through a synchronizer) and is synchronized into ``core_clk``
on both edges, so core logic sees its assertion at a clock edge. It never resets a FIFO pointer.

Every port's ready is its register ANDed with the synchronized core reset, so no port accepts a transfer in
reset. All other flops take a synchronous reset.

A core reset alone discards every descriptor and data burst in the block. The command lanes drive deselect, and
the forwarded clocks stop after at most one more edge, at the first ``core_clk`` edge of the reset, which carries
deselect and ``en`` low. This holds even while a channel drains after a RUN_X clear (section 6.1), so words still
in flight are lost. The read lanes drop data until released. After release, the bank state is unknown. Each
channel, once its run enable is set, loads every timer with its register value, issues PREA when the PRE and
refresh timers have expired, and only then issues other commands.

A read-lane reset of channel X alone stops channel X's read column commands while the core sees it; every read
of channel X already issued and not yet returned completes on the read-return port with ``rr_err`` set; read
data arriving during the reset is dropped, and the core side of the FIFO keeps its read pointer equal to the
synchronized write pointer. Writes of both channels go on within the limits below, and the forwarded clocks are
not affected. A write waits for the reset only when it depends on a waiting read of its class (DMC interface
document, section 4.1).
If the read is among its port's waiting reads, the write waits at its slice and holds its port. If the read is
in its queue, the write stays at the head of its own queue and the writes of its class accepted after it wait
behind it (section 4.1). If the read is in the window, the write waits in the window and holds an entry of its
class. Reads in the window take no row command and hold no bank during the reset (sections 4.3 and 4.5).

Channel Y continues, but its write descriptors wait behind channel X's once X's buffer space is held by writes
that wait for the reset (DMC interface document, section 4.2). Reads of X that find X's reorder space of their
class used up, and reads of Y whose ID hash is in flight on X, wait among their port's 8 waiting reads with the
later reads of the port to the same channel or ID hash. Each waiting read is checked in every cycle, and the
oldest one that can be taken and has no older waiting read of its channel or ID hash leaves the buffer, so a
read of Y waits behind a read of X only when it, or an older waiting read of Y, has the ID hash of an older
waiting read of X. Once a port holds 8 waiting reads, its next read that cannot be taken holds the port until
the reset ends (DMC interface document, sections 2 and 4.4).

The ``cfg_clk`` logic takes ``rst_core``, which is synchronous to it. The AXI4-Lite readies are gated by a second
reset synchronizer clocked by ``cfg_clk``, since a gate released on a ``core_clk`` edge would leave only 3 ps for
the 830 ps output budget. During a read-lane reset, the listed reads are marked with ``rr_err`` one a cycle, at
most 32 of them, well inside the minimum length. They return in acceptance order within their class, so one behind
an older read that has not issued returns after the reset. A read-lane clock that does not run through a core
reset must start while its read-lane reset is asserted, or the FIFO write pointer leaves reset late.

The minimum lengths below cover every pipeline and handshake the reset must clear. A read command that issues
just before a read-lane reset reaches the core has its data back within 48 cycles (DMC interface document,
section 3.3), plus 4 cycles of synchronizer and 3 of command pipeline, so 64 cycles leave no stale burst after
the release.

============  =======================================================================
Reset         Minimum assertion
============  =======================================================================
core_rst_n    64 cycles of ``core_clk``, and 64 cycles of each ``rx_clk`` that runs
rx_rst_X_n    64 cycles of ``rx_clk_X`` and 64 cycles of ``core_clk``
============  =======================================================================

10. Floorplan
=============

The outline is rectangular and 1.6:1 wide. Until RTL freeze the core was sized from the synthesized cell area,
times 1.15 for the clock tree, repair buffers and taps, plus the growth of the flip-flops into scan flip-flops and
17,425 um2 of macros, over 0.62. At RTL freeze the outline was fixed from the routed pass of the frozen RTL, whose
cells, taps and macros cover 34,753 um2. The core of 299.484 x 187.110 um (5,546 sites by 693 rows) holds them at
62.0%, and the die adds 1.08 um on each side, 301.644 x 189.270 um (57,092 um2).

Channel A fills the west half and channel B the east half, mirrored about the vertical centre line. The regions
below follow the data flow: lanes at their pins, buffers between the lanes and the core logic, queues between
the fabric pins and the windows.

========================  ==========================================================================
Region                    Contents
========================  ==========================================================================
South band, 20 um         Lane logic at its pins, free of macros. Each half from the outer edge to the
                          centre: read lanes with ``rx_clk``, write lanes 0 and 1 with their clocks, the
                          command lane with its clock; ``core_clk`` at the centre
Outer columns             Reorder buffers (streaming below, critical above), flush with the west (A) and
                          east (B) edges over the south band
South, inside             Write buffers, even and odd, side by side over the write lanes
North edge                Descriptor queues in two columns and the template in a third, per half, facing
                          the centre
North centre              Fabric pins over 30% of the core width; ingress, steering and read return below
Centre of each half       Window, bank state and compositor
West edge                 AXI4-Lite, resets and scan pins above the reorder column
========================  ==========================================================================

Every macro is flush with the core edge or the south band, and its pin edge faces the logic it serves. Each macro
has a 1.08 um keep-out. The channel in front of a pin edge is at least 8 um wide, enough for its 64 or 256 data
pins on M4 and the hold buffers of its inputs; the channels between the reorder column and the write buffers and
between the write-buffer pairs are at least 14 um and carry soft placement blockages, so the placer does not crowd
their mouths. Signals route on M1 to M7; the supply grid runs up to M9, where the chip grid lands. Bumps are
assumed on a 50 um pattern for each rail, VSS offset by half a pitch. M8 and M9 carry only the grid: each rail
has a 2 um strap every 10 um on both layers, the rails alternating every 5 um, with a strap of each rail through
each of its bump sites, so a bump's current spreads over the top mesh before it turns down to M7.

11. Unit interfaces
===================

The signals between the unit groups are listed here; the rest stay inside a group. Every one is active high
and synchronous to ``core_clk`` unless noted. X is ``a`` or ``b``.

11.1 Descriptor queues to window
--------------------------------

For each of the four queues of a channel (``st_rd``, ``st_wr``, ``cr_rd``, ``cr_wr``):

=====================  ======  =====================================================================
Signal                 Bits    Meaning
=====================  ======  =====================================================================
head_valid             1       The head register holds an entry (from a register)
head                   64      ``queue_entry_t`` of the head (from a register)
pop                    1       The window takes the head this cycle
=====================  ======  =====================================================================

11.2 Write buffer to window
---------------------------

=====================  ======  =====================================================================
wr_done_valid          1       A write's last beat was written in this cycle (from a register)
wr_done_slot           7       The first slot of that write
wr_done_map            128     Bit s set: the write whose first slot is s has all its beats (register)
=====================  ======  =====================================================================

11.3 Compositor to command transmitter
--------------------------------------

A registered command, one a cycle:

=====================  ======  =====================================================================
cmd_op                 4       ``opcode_t``; ``OP_DES`` when nothing is picked
cmd_bank               4       Bank of ACT1, RD, RDA, WR, WRA, PRE
cmd_row                18      Row of ACT1 and ACT2
cmd_col                6       Column of RD, RDA, WR, WRA
cmd_wslot              7       Write-buffer slot of WR and WRA
=====================  ======  =====================================================================

11.4 Compositor to reorder
--------------------------

=====================  ======  =====================================================================
rd_issue_valid         1       A read column command is registered at the compositor output
rd_issue_class         1       0 streaming, 1 critical
rd_issue_slot          6       Reorder slot
rd_issue_id            12      ID of the descriptor
rd_issue_last          1       Last burst of the descriptor
=====================  ======  =====================================================================

11.5 Command transmitter and write buffer
-----------------------------------------

=====================  ======  =====================================================================
wbuf_rd_req            1       Read slot ``wbuf_rd_slot`` (from cmd_tx); at most one every two cycles
wbuf_rd_slot           7       Slot
wbuf_rd_valid          1       Data of the oldest request, 2 or 3 cycles after it (from wbuf)
wbuf_rd_data           256     Data
=====================  ======  =====================================================================

The command transmitter also takes ``run`` and the ``wl`` field of ``timing`` from the configuration registers
(section 11.7). Inside the transmitter ``run`` feeds only the forwarded-clock enable of section 6.1, and the
compositor takes ``run`` itself to stop its picks. ``wl`` is read only when a write enters the delay line. The
write's request on ``wbuf_rd_req`` then follows its command at the compositor output by WL - 3 cycles, with WL as
read at entry (section 6.2).

11.6 Read lanes to reorder
--------------------------

=====================  ======  =====================================================================
rx_burst_valid         1       One read burst from the FIFO (from a register), at most one every 2 cycles
rx_burst_data          256     The burst, DBI already removed
rx_reset_core          1       The channel's read-lane reset as seen in ``core_clk`` (synchronized)
=====================  ======  =====================================================================

11.7 Configuration to the channels
----------------------------------

Registers on ``cfg_clk`` drive ``core_clk`` logic directly, since the clocks are synchronous.

=====================  ======  =====================================================================
run                    1       CTRL.RUN_X
frame_sel              1       FRAME.SEL_X
timing                 108     ``timing_t``
frame_active           1       To cfg: the frame being walked
ready                  1       To cfg: initial precharge done
tmpl_req               1       Toggles once for each template write (cfg_clk register)
tmpl_channel           1       Held with the toggle until the next one
tmpl_index             7       Entry
tmpl_data              64      Entry data
=====================  ======  =====================================================================

The frame sequencer performs a template write in the first write phase after it sees ``tmpl_req`` differ from
its own copy, and then updates the copy. The configuration port takes at least three ``cfg_clk`` cycles
between two template writes, so no write is lost.

11.8 Clocks and resets
----------------------

``dmc_clk_rst`` gives the core root clock ``clk_core`` (the select output), ``cfg_clk``, and the resets
``rst_core`` (synchronous, active high, released two core cycles after ``core_rst_n``), ``rst_rx_X`` in each
``rx_clk_X`` domain (core or read-lane reset), ``rst_rx_fifo_X`` in each ``rx_clk_X`` domain (core reset only),
and ``rx_reset_core_X`` (the read-lane reset synchronized into ``core_clk``).
