==========
Flow runs
==========

Each run that decided something is listed below, newest last, with its record. Figures are at the SS corner
with 5% derates and 25/8 ps uncertainty, from the flow's own reports. WNS is the worst setup slack over every
path group except the TX lane outputs, whose forwarded clocks are ideal until the clock tree is built; the TX
figure is given on its own. Hold is the worst at FF. Area is standard-cell area without macros.

=========================  ===============  ========  =========  =========  ========  =======  ========  ==========
Run                        Stage reached    Cells     WNS (ps)   TNS (ns)   TX (ps)   Hold     Overflow  Area (um2)
=========================  ===============  ========  =========  =========  ========  =======  ========  ==========
trial_32                   placement        143,544   -121       -27.5      -89       -11.3    --        21,410
trial_12                   placement        100,395   +56        0          -89       -11.2    --        15,656
route_12                   detailed route   120,087   -1.0       -0.001     -35.6     +4.0     0         --
route_12 (04aa53a)         GDS              120,087   +4.3       0          -4.0      -0.3     0         --
freeze_12 (3900a03)        GDS              114,045   +5.5       0          +1.2      +5.1     0         17,093
freeze_12 (5d6828a)        GDS              114,858   +3.2       0          +0.6      +7.1     0         17,127
grid_12 (aef9b27)          GDS              114,858   +11.4      0          +1.5      +6.2     0         17,178
closure_12 (d8c5093)       GDS              115,634   +39.3      0          +1.0      +9.0     0         17,115
release_1_0 (c535dda)      GDS              114,420   +24.7      0          +0.3      +8.2     0         17,004
release_1_1 (f827cae)      GDS (ECO)        114,878   +2.6       0          +0.3      +8.2     0         17,048
release_1_1 (63038df)      GDS (ECO)        114,877   +10.7      0          +0.3      +8.2     0         17,048
release_1_2 (26e918a)      GDS (ECO)        114,976   +8.4       0          +0.3      +8.2     0         --
release_1_3 (362abe7)      GDS              --        +20.7      0          +1.0      +3.0     0         --
release_1_3 (ab2e3ca)      GDS              119,568   +13.9      0          +0.6      +8.6     0         17,662
release_1_3 (e4ee210)      GDS              119,570   +13.9      0          +0.6      +8.6     0         17,662
release_1_4 (1a64989)      GDS              120,662   +13.1      0          +0.6      +9.1     0         17,943
release_1_4 (0939959)      GDS              120,350   +26.8      0          +0.6      +7.6     0         17,897
release_1_5 (a931409)      GDS              127,001   +18.5      0          +0.7      +6.4     0         18,857
release_1_6 (090bfae)      GDS              126,825   +10.1      0          +0.6      +8.0     0         18,774
release_1_7 (d6d9c86)      GDS              128,810   +18.7      0          +0.8      +6.3     0         19,067
release_1_7 (d29eca6)      GDS              128,814   +18.7      0          +0.8      +6.3     0         19,067
release_1_8 (2bf13c9)      GDS              127,896   +12.2      0          +0.7      +6.1     0         18,973
=========================  ===============  ========  =========  =========  ========  =======  ========  ==========

The routed figures of ``route_12`` are one corner per session on extracted parasitics (the one-corner report script
of that commit); those of ``freeze_12``, ``grid_12``, ``closure_12`` and ``release_1_0`` come from the flow's
routed report for WNS and hold, and from ``make figures`` for the TX lanes and area. The router left no DRC
violation in any routed run, and global routing left no edge short of tracks. The cells of ``freeze_12`` are
standard cells without taps. The ``release_1_1`` rows take WNS and hold from the ECO's report on extracted wires
(``eco_4``, register paths, the lane clock pins left out as above), and cells and area from the sign-off run of
that layout. The ``release_1_3`` rows take WNS and hold from the flow's routed report, TX from ``make figures``
and cells and area from ``make figures`` as well; the row of commit 362abe7 is the trial of the patched RTL
before the window change, whose TX figure is the lane ECO's own SS report and whose cells were not counted. The
``release_1_4`` to ``release_1_8`` rows are taken in the same way; the flow's routed report of the second
``release_1_7`` row is that of the first, since the two layouts are the same up to the last step of the ECO
stage.

Records:

* ``trial_32.rst``: first placement at 32 window entries.
* ``trial_12.rst``: placement at 12 window entries with the AXI4-Lite ready fix.
* ``route_12.rst``: first pass through the clock tree, routing and GDS.
* ``freeze_12.rst``: the routed passes of the frozen RTL, the lane ECO, and the whole sign-off run.
* ``grid_12.rst``: the M8/M9 supply mesh, the bench's reset and reorder-slot rules, and the whole sign-off run.
* ``closure_12.rst``: register pairing with the RTL, the routed repair, hold buffers by class, and the whole
  sign-off run.
* ``release_1_0.rst``: ``make signoff`` from a clean checkout, the lane table and hold buffers of that build, and
  the release sign-off run.

* ``release_1_1.rst``: the refresh debt ECO on the release 1.0 database, its clock and lane figures against
  release 1.0 run by run, the project's checks, and the sign-off runs of the ECO configuration.
* ``release_1_2.rst``: the lane drain and scan ECO on the release 1.1 database, its cones, scan segments, lane
  band wiring and shift-mode links, the project's checks, the bench's new parts and mutants, and the sign-off
  runs of its configuration.
* ``release_1_3.rst``: the window insertion rule and ``axi_phase`` on ``core_clk``, the new layout of the whole RTL,
  the scan input hold stage, the project's checks and the whole sign-off runs.
* ``release_1_4.rst``: writes kept moving through a read-lane reset, the head refill fix, the bench parts, the new
  layout, the clean-checkout build with the project's checks, and the sign-off runs.
* ``release_1_5.rst``: the port buffer of waiting reads, its bench parts, output port buffers that no internal gate
  sits behind, the new layout, the clean-checkout build with the project's checks, and the sign-off run.
* ``release_1_6.rst``: the input buffer of ``core_rst_n``, the new layout, the clean-checkout build with the
  project's checks, and the sign-off run with the release bars.
* ``release_1_7.rst``: the buffer of waiting reads during a read-lane reset, its bench parts, the new layout, the
  renewed record figures, the clean-checkout build with the project's checks, and the sign-off run with the
  release bars; then the SRAM clock buffer stage for the clock-pin slew at TT (layout of commit d29eca6), its
  project checks and its sign-off run (section 7).
* ``release_1_8.rst``: the ``core_clk`` skew over every sink of the tree, a leaf buffer of its own for each SRAM
  clock pin, the new layout from the clock tree on, the clean-checkout build with the project's checks, and the
  sign-off run.

``signoff.csv`` holds the figures of the layout of release 1.5 (rows ``dmc``), written by the whole run of
``signoff run --record`` on a clean checkout of that layout (run ``release_1_5``), which ended SIGNOFF FAIL on
``electrical`` alone, except for six figures renewed from the release 1.7 layout of commit d6d9c86, built in
place: cell area, wire length, power, setup and hold slack by ``signoff run --only
placement,routing,power,slack --record``, and synthesized cells by ``signoff run --only size --record``
(``release_1_7.rst``, section 4). The release 1.6 run with the release bars (run ``release_1_6``) compared its
figures with the release 1.5 rows, and each was within its bound. The rows of the ECO layouts of release 1.1
(``dmc_1_1``, commit 63038df, run ``release_1_1``) and release 1.2 (``dmc_1_2``, commit 6c06839, run
``release_1_2``) are kept.
