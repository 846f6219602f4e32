1.2 GHz grade, first implementation
===================================

The grade is the ECO revision's RTL synthesized and laid out at 833 ps in
release 1.0's outline. Four layouts were made on the way to the one on
record, each from synthesis to extraction in about two minutes on 4 threads,
and each was judged by the layout tool's report and then by parts of the
sign-off command.

======== ======= ==================================================== ========= ========= ========= ========================
Run      Commit  Netlist and settings                                 Placed    Setup SS  Hold FF   Sign-off, in part
======== ======= ==================================================== ========= ========= ========= ========================
fast-m1  (tree)  grade netlist, release 1.0's flow in the outline     -18.7     +19.2     +8.9      not run
fast-m2  (tree)  release 1.0's base netlist (make error), grade flow  -119.6    +23.3     +8.2      +32.9 / +8.3, sdc fail
fast-m3  (tree)  grade netlist, grade settings, pins by interface     -25.7     +13.0     +9.4      +23.4 / +8.6, two fail
fast-1   3e86f0c grade netlist, listed pins, port buffer step         +4.3      +23.3     +8.6      +29.0 / +7.9, all pass
======== ======= ==================================================== ========= ========= ========= ========================

Slacks are in ps, placed with ideal clocks, the others after extraction by
the layout tool. The sign-off column gives setup at SS and hold at FF from
``signoff run --only`` with the timing, frozen and electrical checks. The
working-tree runs came before the commits that hold their settings.

Measurement
-----------

Synthesis at 833 ps gave 40,218 cells, 10,738 of them flops, 6.2% SLVT, and
missed by 1 ps by its own layout estimate. fast-m1 placed it with release
1.0's flow in release 1.0's rows and sites and routed it without a change of
setting. The worst placed path was in the directional scans::

    u_map_seq  -18.7  17  5.52  u_map_seq.u_scan.decayed_low[4]$_DFF_P_/CLK -> u_map_seq.u_scan.decayed[15]$_DFF_P_/D

The repair after the tree closed it, and the layout tool read +19.2 ps at SS
and +8.9 ps at FF after extraction, with no routing violation.

fast-m2 was meant to be the grade's netlist with the grade's settings, but
the outer make exported ``NETLIST`` for release 1.0's base netlist, and the
inner make, whose setting is conditional, kept it. The layout closed all the
same (+23.3 ps), and the sign-off timing read +32.9 ps at SS and +8.3 ps at
FF. The sign-off sdc check failed one item::

    fail limits/shift: set_max_delay: 1 (at most 0.833)

The shift constraints bound the crossings at 1.0 ns, and the grade's limits
bound them by one pixel period in every mode, so the grade got shift
constraints of its own with the bound at 833 ps. ``make fast`` now passes
``NETLIST`` as well.

fast-m3 had the right netlist and settings and placed at -25.7 ps, closing at
+13.0 ps. Its sign-off failed two checks::

    fail pins: 186 changes: apb_penable (was M5 132.384 150.036 132.408 150.12, is M5 132.672 ...
    fail pin_order: 147 changes: apb_penable (was top edge after apb_prdata[14], is top edge after apb_prdata[3]) ...
    fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_rst_n

The pins are placed by interface and then by connectivity, so a different
netlist moves them inside their windows. The grade now takes release 1.0's
signal pins from ``flow/pins_release_1_0.tcl``, which ``make pin-list``
writes from release 1.0's floorplan. On ``pix_rst_n`` the repair before
detailed routing had split the port's loads, leaving the two APB-side reset
synchronizer flops on the port beside a repair buffer. A step after that
repair now puts every load of an input port that is not a buffer or an
inverter behind a port buffer (``route: 2 loads of pix_rst_n behind a port
buffer``).

fast-1 placed at +4.3 ps, closed at +23.3 ps by the layout tool, and passed
the lock, frozen, parasitics, electrical, corners, slack, constrained,
exceptions, clocks and sdc checks: setup +29.0 ps at SS, hold +7.9 ps at FF,
56,124 timed endpoints, pins, pin order and outline unchanged against release
1.0's base layout. Its tree has 285.3 to 306.6 ps of insertion and 21.3 ps of
skew at SS by the tree builder's report, and 5.4% of its 47,195 standard cells
are SLVT.

Threshold voltages
------------------

A placement of fast-1's floorplan with the timing-driven mode off kept the
floorplan's 4,638 RVT instances (taps and clock gates) through global
placement, where the timing-driven one ends with about 29,600. The 52
endpoints of fast-1 within 30 ps of failing have 232 RVT cell pins of 2,016 on
their worst paths (12%), against 62% RVT in the layout, by a query of the
routed database with its SPEF (``find_timing_paths`` with a slack bound of
30 ps, one path per endpoint). The query script was run by hand and is not
part of the flow.

Release 1.0 after the flow changes
----------------------------------

``make synth finish eco`` in a clean clone at 9b99925, after the new settings,
the listed-pin option and the port buffer step had landed, rebuilt release
1.0's two layouts in 201 s. Their final DEFs and netlists equal release 1.0's
byte for byte:

=================================== ================================
File                                MD5, rebuilt and release 1.0
=================================== ================================
``build/layout/final.def``          d4c13e6011f7f9a4c698c7f2db83c962
``build/layout_eco/final.def``      c534ef1228ff209dd840052a761603d0
``build/layout/final.v``            c23518e9273f8c8f22c13e86552af0cd
``build/layout_eco/final.v``        c5d50b058ecfd724642903b6ce389d34
=================================== ================================

Testbench at 0.833 ns
---------------------

Ten of the twelve bench runs pass at ``+period_ns=0.833``. Two stop on the
testbench's own sequencing, which assumes a 1.0 ns period, and the testbench
cannot change for the grade::

    fail run/test=reset_handshake,period_ns=0.833: %Error: .../verilated_timing.cpp:76: ... Missed a time slot?
    fail run/test=black_frames,period_ns=0.833: BENCH FAIL, after: ERROR at 10768.5 ns: testbench sequence:
         presetn asserted during a configuration transfer planned as clean

In reset_handshake one APB reset is placed (200 + phase) pixel periods less
200 ns after a mark, a negative delay at 0.833 ns, and the simulator stops
before any output is compared. In black_frames the planned clean transfers
are guarded by windows fixed in ns (600 ns after a pixel reset, the copy
guard), which the frames reach sooner at the shorter period. The run ends with
77 sequence errors and 0 output mismatches in 22,978 output pairs. Both runs,
and the same runs on the netlists in the gate-level check, stand in the
testbench's pending list. The bench also measures the pixel clock it applied
as 0.834 ns, because the half period of 0.4165 ns rounds to the simulator's
1 ps step.

A copy of the testbench stood in for the two runs (``make
fast-bench-scaled`` at the time; since release 1.1 that copy is the grade's
own testbench in the sign-off command's checks, and the make targets are gone,
``release_1_1.rst``). ``tests/fast_bench_scaled.patch`` counts the guard after
a pixel release, the copy guard and the APB reset 200 cycles before a frame
start in pixel periods, and the idle after an APB reset in ns, so that it
covers the 500 ns guard after the APB release at any period. Checks, model
comparisons and APB timing are unchanged. On the simulator both runs pass at
0.833 ns and at 1.0 ns, where their logs equal those of the testbench itself:

================================== ======= ============
Run of the scaled copy             Wall    Result
================================== ======= ============
reset_handshake at 0.833 ns        10.7 s  BENCH PASS
black_frames at 0.833 ns           1.4 s   BENCH PASS
reset_handshake at 1.0 ns          9.5 s   BENCH PASS
black_frames at 1.0 ns             1.4 s   BENCH PASS
================================== ======= ============

Its bad case takes the pixel reset out of the enable of the control shadows'
clock gate (``tests/cases/shadow_gate_no_reset.sed`` then, a fault of the
grade's configuration as ``tests/cases/shadow_gate_no_reset.patch`` since), so that BLACK_EN
survives a pixel reset. black_frames at 0.833 ns then ends in BENCH FAIL with
5,172 mismatches, the first in the partial frame after the reset::

    MISMATCH at 9354.1 ns: cycle 11216 (frame 0, frame cycle 99, input line 0): vout_pix1 expected 00000001 got 00000000

While the copy was written, a second fault was tried: the APB side no longer
releases the bus on a pixel reset. Neither run catches it, at 0.833 ns or at
1.0 ns, because the step that stops the pixel clock in reset while a transfer
holds the bus stops it only after the request has dropped. This is a weakness
of the testbench, listed in the README.

The first whole sign-off run of the grade (``make fast-signoff`` in a clean
clone at 3700cea) was stopped after 25 minutes, when the coverage and mutant
checks reported errors::

    error run: run test=reset_handshake,period_ns=0.833 of quire_irc_tb does not pass: ... Missed a time slot?
    error run: with no mutant on, run test=reset_handshake,period_ns=0.833 of quire_irc_tb does not pass on the RTL ...

Both checks need every bench run to pass on the RTL first, so the miss of
reset_handshake takes them with it. They joined the pending list, and the RTL
is the ECO revision's, whose coverage and mutant scores at 1.0 ns are on
record. Until it was stopped, that run had passed lock, placement, grid,
size, structure, design, parasitics, electrical, slack, corners, frozen,
crossings, macros, equiv, lvs, clocks, exceptions, constrained, sdc and rtl.

Whole sign-off run
------------------

fastrec2 is ``make fast-signoff`` in a clean clone at d1d1a67 with an empty
HOME and build folder, on 15 cores, after the pending list had gained the
coverage and mutant rows. It built release 1.0's base layout (its final DEF
again d4c13e6011f7f9a4c698c7f2db83c962) and the grade, whose final DEF
(9a55d1cbfd6ec04af28ccb22c91bd6ab) equals fast-1's, proved the grade's routed
netlist equal to the ECO revision's RTL, ran the sign-off command with
``--record``, and then the own checks, their bad cases, the proof's bad case
and the scaled testbench. It ended with status 0 after 9,386 s, of which the
gate-level check took 8,806 s, led by the history run on the routed netlist::

    SIGNOFF OPEN quire_irc-fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
      not applicable: antenna, rebuilt, levels, record

Everything open is the testbench's two runs at 0.833 ns and the checks that
need them: bench 14 of 16 items, gatesim 20 of 24, coverage 1 of 2 and
mutants 0 of 1. The sign-off command wrote the grade's 16 figures into
``signoff.csv``.

========================================= ==================================
Figure                                    fastrec2
========================================= ==================================
setup slack, func SS / TT / FF            +29.0 / +159.4 / +206.6 ps
worst setup path at SS                    ``u_dither.loop_pass[1]`` to itself
hold slack, func FF / TT / SS             +7.9 / +15.5 / +26.4 ps
setup slack, shift SS                     +519.8 ps
pixel output setup at SS                  +118.0 ps (``vout_pix1[6]``)
power, workload at TT                     42.31 mW (macros 34.11 mW)
static IR drop                            VDD 1.66%, VSS 1.05% (limit 3%)
cells                                     40,205 synthesized, 47,195 placed
die, core                                 33,658.1 um2, 32,059.7 um2
wire length                               338,727 um, M2 to M7
DRC, LVS                                  0 violations, 41,153 stock markers;
                                          LVS clean
frozen against release 1.0                pins, pin order and outline unchanged
throughput, frame rate, latency           2.401, 2.3644 Gpixel/s, 6 cycles
========================================= ==================================

The own checks on the grade's layout passed, and each bad case failed as it
must:

======================================= ============================================
Own check                               fastrec2
======================================= ============================================
pix_clk insertion at SS                 291.3 ps with 5% OCV (limit 350 ps)
pix_clk skew at SS / TT / FF            24.8 / 15.6 / 12.8 ps (limit 80 ps)
SLVT share                              5.40% of 47,195 standard cells (limit 28%)
scan shift                              16 chains, 1,600 bits each, 0 wrong
reset X check                           RTL, synthesis and layout netlists clean
routed netlist against the RTL          equivalent; the bad case not equivalent
scaled testbench                        4 of 4 runs pass; the bad case fails
======================================= ============================================

A clean-clone CI run (ci11, ``bash .ci/run`` at 437de07) ran beside fastrec2
at the lowest priority and passed, with the grade's lane, in 3,057 s; its time
says nothing of CI alone.
