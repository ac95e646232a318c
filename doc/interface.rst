=====================================
DMC frame controller: interface
=====================================

This document gives what is seen at the ports and in the registers of the ``dmc`` block, with every rule that
a testbench needs to check it. Timing inside the block is in the DMC specification. A core cycle is one period
of ``core_clk`` (0.833 ns). All numbers are decimal unless written with ``0x``.

1. Ports
========

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

==============  ====  =====  ==============================================================
Port            Dir   Bits   Function
==============  ====  =====  ==============================================================
core_clk        in    1      Main clock, 1.2 GHz
core_rst_n      in    1      Core reset, active low, asynchronous assertion
rx_clk_a        in    1      Read-lane clock of channel A from the PHY, 1.2 GHz, asynchronous
rx_clk_b        in    1      Read-lane clock of channel B from the PHY, 1.2 GHz, asynchronous
rx_rst_a_n      in    1      Read-lane reset of channel A, active low
rx_rst_b_n      in    1      Read-lane reset of channel B, active low
scan_clk        in    1      Shift clock of the core scan chains, 100 MHz
scan_mode       in    1      Test mode, static; 0 in functional operation
scan_en         in    1      Scan shift enable; 0 in functional operation
scan_in         in    16     Chain inputs: 0 to 13 core chains, 14 channel A read lanes, 15 channel B
scan_out        out   16     Chain outputs, held at 0 while ``scan_mode`` is 0
==============  ====  =====  ==============================================================

1.2 Fabric ports
----------------

The fabric ports are synchronous to ``core_clk`` and use valid/ready handshakes. A transfer takes place in a
cycle in which both valid and ready are high. Every ready and valid that the block drives comes from a register.
Once high, each valid that the block drives, and its fields, hold until the transfer or a core reset.

================  ====  =====  ==============================================================
Port              Dir   Bits   Function
================  ====  =====  ==============================================================
st_req_valid      in    1      Streaming request valid
st_req_ready      out   1      Streaming request ready
st_req_desc       in    64     Streaming descriptor (section 2)
cr_req_valid      in    1      Critical request valid
cr_req_ready      out   1      Critical request ready
cr_req_desc       in    64     Critical descriptor (section 2)
wd_valid          in    1      Write-data beat valid
wd_ready          out   1      Write-data beat ready
wd_data           in    256    One burst of write data
rr_valid          out   1      Read-return beat valid
rr_ready          in    1      Read-return beat ready
rr_data           out   256    One burst of read data
rr_id             out   12     ID of the descriptor that the burst belongs to
rr_class          out   1      0 streaming, 1 critical
rr_last           out   1      Last burst of its descriptor
rr_err            out   1      The burst was lost to a read-lane reset; ``rr_data`` is zero
================  ====  =====  ==============================================================

1.3 Configuration port
----------------------

The AXI4-Lite slave runs on ``cfg_clk``, which is ``core_clk`` divided by two inside the block. The master
must drive and sample these ports on the ``core_clk`` edges that are ``cfg_clk`` edges. ``axi_phase`` toggles
after every ``cfg_clk`` rising edge, so the master can find those edges: an edge of ``core_clk`` at which
``axi_phase`` changes is a ``cfg_clk`` edge. ``axi_awprot`` and ``axi_arprot`` are not implemented.

==============  ====  =====  ==============================================================
Port            Dir   Bits   Function
==============  ====  =====  ==============================================================
axi_awvalid     in    1      Write address valid
axi_awready     out   1      Write address ready
axi_awaddr      in    12     Write byte address; bits 1:0 are ignored
axi_wvalid      in    1      Write data valid
axi_wready      out   1      Write data ready
axi_wdata       in    32     Write data
axi_wstrb       in    4      Byte strobes
axi_bvalid      out   1      Write response valid
axi_bready      in    1      Write response ready
axi_bresp       out   2      0 OKAY, 2 SLVERR
axi_arvalid     in    1      Read address valid
axi_arready     out   1      Read address ready
axi_araddr      in    12     Read byte address; bits 1:0 are ignored
axi_rvalid      out   1      Read data valid
axi_rready      in    1      Read data ready
axi_rdata       out   32     Read data
axi_rresp       out   2      0 OKAY, 2 SLVERR
axi_phase       out   1      Phase of ``cfg_clk``
==============  ====  =====  ==============================================================

1.4 PHY ports
-------------

Each channel X (``a`` or ``b``) has one command lane and two write lanes towards the PHY, each with its own
forwarded clock, and two read lanes from the PHY on ``rx_clk_X``. Every lane runs at one word per core cycle.

====================  ====  =====  ==============================================================
Port                  Dir   Bits   Function
====================  ====  =====  ==============================================================
tx_clk_X_ca           out   1      Forwarded clock of the command lane
tx_X_ca               out   16     Command word, phase 0 in bits 7:0 and phase 1 in bits 15:8
tx_clk_X_wd0          out   1      Forwarded clock of write lane 0
tx_X_wd0_dq           out   64     Write data, lane 0
tx_X_wd0_dmi          out   8      Write data inversion, one bit a byte of lane 0
tx_X_wd0_en           out   1      Lane 0 carries data in this cycle
tx_clk_X_wd1          out   1      Forwarded clock of write lane 1
tx_X_wd1_dq           out   64     Write data, lane 1
tx_X_wd1_dmi          out   8      Write data inversion, lane 1
tx_X_wd1_en           out   1      Lane 1 carries data in this cycle
rx_X_rd0_dq           in    64     Read data, lane 0
rx_X_rd0_dbi          in    8      Read data inversion, one bit a byte of lane 0
rx_X_rd1_dq           in    64     Read data, lane 1
rx_X_rd1_dbi          in    8      Read data inversion, lane 1
rx_X_rd_valid         in    1      Both read lanes carry data in this ``rx_clk_X`` cycle
====================  ====  =====  ==============================================================

Each TX bit changes on the rising edge of its forwarded clock and lands within 30 ps of that edge at the pins.
The forwarded clocks of one channel may differ from each other by up to 100 ps, and they start and stop on the
same core cycle. They run while the channel's run enable (register CTRL) is set and, after it clears, until
every word already issued has left (section 6.2). They are held low otherwise.

2. Descriptors
==============

A descriptor is 64 bits. The same layout is used on both request ports.

=======  ========  ==============================================================
Bits     Field     Meaning
=======  ========  ==============================================================
63       write     1 write, 0 read
62       channel   0 channel A, 1 channel B
61:58    bank      Bank; bits 61:60 are the bank group, bits 59:58 the bank in its group
57:40    row       Row
39:34    column    First column, in 32-byte bursts of a 2 KB page
33:30    bursts    Number of bursts minus one; streaming port only
29:18    id        Transaction ID, returned with read data
17:0     --        Reserved, ignored
=======  ========  ==============================================================

A streaming descriptor moves ``bursts + 1`` bursts (1 to 16). Burst k uses column ``(column + k) mod 64`` of
the same row, so a descriptor that passes column 63 wraps to column 0. A critical descriptor moves exactly one
burst; its bursts field is ignored, and it takes exactly one write-data beat.

A descriptor waits in its port's two-entry register slice until the block can take it whole: its queue has
room, and a write has buffer space for all its bursts, or a read has reorder space for all its bursts. A read
also waits while reads of the same ID hash and class are in flight on the other channel (section 4.3). A write
descriptor that waits holds its port.

A read that cannot be taken at once leaves the slice for the port's buffer of waiting reads, which holds 8
reads, so the descriptors behind it go on. A read that can be taken never enters the buffer. A waiting read is
taken as soon as it can be and no older waiting read of its port is for the same channel or has the same ID
hash. When several can be taken, the oldest goes first, one a cycle, ahead of the read at the slice. A later
read of the port waits in the buffer behind them when one of them is for the same channel or has the same ID
hash, and otherwise is taken at once. A later write waits at its slice while a
waiting read of its port is for the same channel, bank and row (section 4.1). Once the buffer is full, the
next read that cannot be taken holds its port.

3. Data
=======

3.1 Write data
--------------

Each write burst takes one 256-bit beat on the write-data port. Beats are sent in the order in which the write
descriptors were accepted at the two request ports. When both ports accept a write descriptor in the same
cycle, the critical one comes first. Beats of one descriptor are in burst order. The block takes a beat only
after its descriptor has left its register slice, so ``wd_ready`` can stay low while a beat is offered. A master
can send the beats of a descriptor in the cycles after its acceptance, and can send a beat before the
acceptance of its descriptor only if it keeps it offered.

Write descriptors leave their register slices, and so take buffer space, in that same acceptance order across
both ports. A later write never takes space that an earlier one is waiting for.

3.2 Read data
-------------

Each read burst returns as one beat on the read-return port, with the descriptor's ID and class. ``rr_last``
marks the last burst of a descriptor. Returns are in acceptance order within each channel and class. Between
classes, and between the channels of one class for different ID hashes, the order is free and beats of
different descriptors can interleave.

3.3 Data on the PHY lanes
-------------------------

A write burst of 256 bits leaves in two consecutive cycles, ``WL`` cycles after its write command is on the
command lane. WL is the value of register TIMING_WL when the write command issued, and a later change does not
move a write already issued (section 5). In the first cycle lane 0 carries bits 63:0 and lane 1 bits 127:64; in
the second lane 0 carries bits 191:128 and lane 1 bits 255:192. The ``en`` bits are high in those two cycles.
Each byte whose data has more than four bits set is sent inverted, with its ``dmi`` bit set.

A read burst arrives in two consecutive ``rx_clk_X`` cycles with ``rd_valid`` high, in the same bit order.
A byte whose ``dbi`` bit is set arrives inverted. Bursts arrive in the order of the read commands on the
channel. The PHY returns each burst at most 48 core cycles after its read command leaves the command lane, and
never with less delay than a burst still on its way, since the read FIFO has no flow control.

4. Ordering and shared resources
================================

4.1 One address
---------------

Within one channel and class, a request depends on every earlier accepted request to the same bank and row
when either of the two is a write. It issues to the DRAM only after all of them have issued, so reads and writes
of one address, multi-burst ranges included, take effect in acceptance order. Requests that only read the same
address can issue in any order. Between the two classes the order is free: a streaming write and a critical read
of one address, both outstanding, can take effect in either order.

4.2 Write data and write buffers
--------------------------------

The write-data port serves both channels in acceptance order (section 3.1). Each channel has buffer space for 128
bursts, shared by both classes. A write descriptor that finds too little space waits at its slice and blocks
the write descriptors accepted after it on both ports. A write can also wait at its slice once 31 earlier writes
wait for their data, and always waits while 33 do.

4.3 IDs across channels
-----------------------

The block returns reads of one ID and class in acceptance order across both channels. A read waits among its
port's waiting reads (section 2) while reads of the same class whose ID has the same hash are in flight on the
other channel, and the later reads of its port with the same hash, or for its channel, wait behind it. The hash
is ``id[3:0] xor id[7:4] xor id[11:8]``. A read is in flight from the cycle it is taken into its queue until its
last beat is taken on the read-return port.

4.4 Resets and errors
---------------------

No port accepts a transfer while the logic behind it is in reset. A core reset discards every descriptor and
data burst held in the block, and no read accepted before it returns. The readies drop as soon as
``core_rst_n`` asserts. The valids (``rr_valid``, ``axi_bvalid``, ``axi_rvalid``) come from flops with a
synchronous reset: they hold their power-up value until the first edge of their clock in the core reset, and are
low after it; a host takes no transfer while ``core_rst_n`` is low. A configuration access that the port has
taken but not answered when ``core_rst_n`` asserts gets no response. The configuration port takes new accesses
within 8 core cycles of the release, and its read-write registers read their reset values (section 5).

A core reset also stops the forwarded clocks after at most one more edge, at the first ``core_clk`` edge of the
reset, which carries deselect and ``en`` low. This holds even while a channel drains after its run enable
cleared (section 6.2), and commands and write beats still in flight are lost.

A read-lane reset of channel X completes every read of channel X that has issued to the DRAM and not yet returned,
with ``rr_err`` set and zero data; reads that have not issued wait until the reset has ended. Writes of both
channels that depend on no waiting read keep being taken into their scheduling windows and issued, and the
forwarded clocks are not affected. The waiting reads of X keep their reorder space and stay in flight. Once X's
reorder space of a class is used up, the next reads of X in that class wait among their port's
waiting reads (section 2), as do reads of channel Y whose ID hash is in flight on X and the later reads of the
port that section 2 puts behind them. Other reads of Y go on. Once a port holds 8 waiting reads, its next read
that cannot be taken holds the port, and the descriptors behind it wait until the reset has ended.

A write that depends on a waiting read (section 4.1) waits for it until the reset has ended. While that read is
among its port's waiting reads, the write waits at its slice and holds its port, and the writes accepted after
it on both ports wait behind it (section 3.1). While the read is in its
queue, the write stays in its own queue and the later writes of its class and channel wait behind it. Once the
read is in the window, the write waits there and holds one of the window entries of its class (DMC
specification, section 4.1). Waiting writes keep their buffer space, and once the channel's space is used up the
next write descriptor waits at its slice and blocks the write descriptors of both channels behind it (section
4.2). A write to the bank of a waiting carried read is not held back by it (section 6). Minimum reset lengths
are in the DMC specification, section 9.

5. Registers
============

The registers are 32 bits wide at word addresses. A write to an address not listed, or a read from one, gets
SLVERR and has no effect; such a read returns zero. Writes to read-only registers and fields get OKAY and change
nothing. STATUS bits show the present state. Byte strobes select the bytes written. Fields not listed read as zero. Timing
registers may be changed only while both run enables are clear.

==========  ===============  ======  ===========  =============================================================
Address     Name             Access  Reset        Fields
==========  ===============  ======  ===========  =============================================================
0x000       ID               RO      0x444d4301   Block identifier
0x004       CTRL             RW      0            0 RUN_A, 1 RUN_B: run enables of the channels
0x008       FRAME            RW      0            0 SEL_A, 1 SEL_B: frame to run; 8 ACTIVE_A, 9 ACTIVE_B (RO)
0x00c       STATUS           RO      0            0 READY_A, 1 READY_B: initial precharge done;
                                                  READY_X clears when RUN_X clears;
                                                  4 RXRST_A, 5 RXRST_B: read-lane reset seen in the core
0x010       TMPL_ADDR        RW      0            7 channel (0 A, 1 B); 6:0 entry (frame 0 is 0 to 63, frame 1 is 64 to 127)
0x014       TMPL_LO          RW      0            Template entry bits 31:0
0x018       TMPL_HI          RW      0            Template entry bits 63:32; a write stores the entry
0x01c       REFRESH          RW      0x30000      3:0 OWED_A, 11:8 OWED_B: refresh debt (RO);
                                                  16 LOST_A, 17 LOST_B: lost refresh (write 1 to clear)
0x020       TIMING_RCD       RW      22           8:0 ACT to column command, same bank
0x024       TIMING_RP        RW      22           8:0 PRE to ACT, same bank
0x028       TIMING_RAS       RW      51           8:0 ACT to PRE, same bank
0x02c       TIMING_RRD       RW      6            8:0 ACT to ACT, any banks
0x030       TIMING_FAW       RW      24           8:0 Window holding at most four ACTs
0x034       TIMING_WTR       RW      24           8:0 Write command to read command
0x038       TIMING_RTW       RW      14           8:0 Read command to write command
0x03c       TIMING_WR        RW      53           8:0 Write command to PRE, same bank
0x040       TIMING_RTP       RW      9            8:0 Read command to PRE, same bank
0x044       TIMING_RFC       RW      336          8:0 REFA to any ACT
0x048       TIMING_CCDL      RW      4            8:0 Column to column, same bank group
0x04c       TIMING_WL        RW      10           8:0 Write command to first data cycle on the lanes (4 to 15)
==========  ===============  ======  ===========  =============================================================

Every timing value is in core cycles between the two commands on the command lane, and is the least
distance allowed. Column commands on one channel are always at least two cycles apart. A timing register
holds values from 2 to 511 (TIMING_WL from 4 to 15); other values give undefined timing.

A write keeps the TIMING_WL that was in force when its command issued. TIMING_WL can therefore be written as
soon as both run enables are clear, while writes issued before the clear still drain (section 6.2). In
releases 1.0 and 1.1 the write path follows TIMING_WL at once. A write that is still on its way to the lanes
when the value changes is then never sent, its buffer slot is never freed, and every later write waits until a
core reset. On those releases TIMING_WL must not be written until 16 core cycles after both run enables have
cleared.

Writing TMPL_HI stores ``{TMPL_HI, TMPL_LO}``, with TMPL_HI as this write leaves it, into the entry that TMPL_ADDR
names, whatever its strobes. A core reset does not clear the template memory, and software writes both frames
after power-up. The template is written only; reads of TMPL_LO and TMPL_HI return the values last written to them.

REFRESH reads both channels' refresh debt and lost-refresh bits (DMC specification, section 4.7). The fields
are core_clk registers read directly by the configuration port. Writing 1 to LOST_A or LOST_B clears that bit,
writing 0 leaves it, and a bit that is set again in the cycle of the clear stays set. A core reset sets both lost
bits, and a lost bit stays set while its channel's run enable is clear. REFRESH is new in release 1.1: release
1.0 answers 0x01c with SLVERR, which tells software which release it runs on.

6. Frame template and run enables
=================================

Each channel has a template of two frames of 64 entries. A frame is a list of slots that the channel walks in
order, starting again at its first entry after its last.

=======  ========  ==============================================================
Bits     Field     Meaning
=======  ========  ==============================================================
63:62    kind      0 streaming, 1 critical, 2 refresh, 3 idle
61       last      Last entry of the frame (entry 63 of a frame is always last)
47:32    banks     Banks that the slot may use
15:0     length    Slot length in core cycles (values below 16 count as 16)
=======  ========  ==============================================================

In a streaming slot, streaming requests to the slot's banks issue, keeping rows open. In a critical slot,
critical requests to the slot's banks issue with auto-precharge. In a refresh slot, the channel precharges all
banks and issues one all-bank refresh when the timers allow it. An idle slot issues nothing.

Every critical request that is in its channel's scheduling window (DMC specification, section 4.2) when a
critical slot ends carries over into the following slots until its commands have issued. So does a critical
request accepted during the last 8 cycles of a critical slot that waits neither at its slice nor in its queue.
The slots that a request carries over into leave its bank alone, except while a carried read waits for a
read-lane reset of its channel (section 4.4).

6.1 Starting a channel
----------------------

While RUN_X is clear, channel X issues no new command, and ACTIVE_X follows SEL_X. Each time RUN_X is set, the
channel first loads its timers, precharges all banks (READY_X is then set) and then walks the frame that SEL_X
names from its first entry. The first slot starts two cycles after the PREA, so its first command can be on the
command lane two cycles after the PREA. A CTRL write that leaves RUN_X at 1 restarts nothing. A change of SEL_X
takes effect at the next frame boundary, when ACTIVE_X follows it; a change in the last four cycles of a frame
takes effect one frame later. Software writes the frame that is not active and then changes SEL_X.

6.2 Stopping a channel
----------------------

Clearing RUN_X stops new commands on channel X at once. Every command and write beat already issued still leaves
on its lane with its own forwarded edge, and an ACT2 that completes an ACT1 still follows it (section 7). Each
lane then carries at least one idle word on a forwarded edge (deselect on the command lane, ``en`` low on the
write lanes), and the three forwarded clocks are held low. The command lane carries deselect on every edge after
its last command, so it can carry several idle words while the write lanes drain.

Let T be the ``core_clk`` edge at which CTRL.RUN_X clears. The forwarded clocks give their last rising edge at
T+WL+3 at the latest, where WL is that of the last write issued, so 18 cycles after the clear at WL 15. No edge
follows until RUN_X is set again. With nothing in flight the last edge is at T+1. The DMC specification,
section 6.1, derives these edges.

Let S be the ``core_clk`` edge at which RUN_X is set again. A set before the last forwarded edge keeps the clocks
running, and a set on or after that edge restarts them at S+2. Either way the channel starts as section 6.1
states. Its timers are loaded with their register values, which already cover the write-to-PRE time of a write
issued before the clear. A core reset ends a drain (section 4.4).

A testbench checks this at the pins. Its DRAM model takes commands and write beats only at rising edges of that
lane's forwarded clock, as the PHY does, so a word without its edge is lost and shows as an error. A TX word may
change after its lane clock has stopped only in a core reset. Outside a core reset, the number of such words
must be zero.

In releases 1.0 and 1.1 the forwarded clocks follow RUN_X one cycle later, so the last edge is always at T+1.
A command still in the pipeline, or the data of a WR issued up to WL + 2 cycles before the clear, then reaches
the pins with no forwarded edge, and the PHY never takes it. The device is left with a WR without data or misses
a command. Software cannot always avoid that order, because error handling clears RUN in mid-traffic.

7. Command lane
===============

Each core cycle the command lane carries one command word. Bits 3:0 are the opcode. Deselect is all zeros.

======  ======  =================================================================
Code    Name    Operands
======  ======  =================================================================
0       DES     none
1       ACT1    7:4 bank, 13:8 row 17:12
2       ACT2    7:4 row 3:0, 15:8 row 11:4; completes the ACT1 before it
3       RD      7:4 bank, 13:8 column
4       RDA     read with auto-precharge; as RD
5       WR      7:4 bank, 13:8 column
6       WRA     write with auto-precharge; as WR
7       PRE     7:4 bank
8       PREA    none; precharge all banks
9       REFA    none; all-bank refresh
======  ======  =================================================================

Every bit not named is zero. An ACT2 follows its ACT1 within two cycles, with at most a column command between
them, and no other ACT1, PRE, PREA or REFA comes between them. The timing registers count from ACT1.
