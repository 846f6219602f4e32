Compact derivative, first implementation
========================================

The derivative is the ECO revision's RTL synthesized at 1.0 GHz and laid out
in an outline 20% smaller than release 1.0's, with the macro columns of its
plan (Quire-IRC compact derivative). Three floorplans were laid out to GDS,
each from the floorplan to the final database in about three minutes on 4
threads, and judged on the placement, the global route, the worst paths and
the layout picture. The third was then judged by most of the sign-off
command's layout checks and by the project's own checks.

======= ======= ============================================== ======== ========= ======== ============= ====
Run     Commit  Outline and channels (um)                      Placed   Setup SS  Hold FF  GR usage, ovf DRC
======= ======= ============================================== ======== ========= ======== ============= ====
comp-1  (tree)  484 x 3,613 sites, 16 / 14 / 6 / 6             +7.4     +20.2     +10.0    21.5%, 0      0
comp-2  (tree)  480 x 3,643 sites, 16 / 14 / 6 / 6             -6.6     +31.6     +9.1     21.0%, 0      0
comp-3  bca11e0 480 x 3,643 sites, 16.2 / 18.1 / 6.1 / 6.1     +7.7     +38.6     +9.1     21.6%, 2 / 1  0
======= ======= ============================================== ======== ========= ======== ============= ====

Slacks are in ps: placed with ideal clocks, the others by the layout tool
after extraction (comp-1 after routing, the others after the final
stage). The channels are those west of the heat, history, gain and residue
columns. GR usage is the first global route's share of the routing resource,
and its overflow is given in tracks, for the first pass and, where it
differs, for the incremental pass after the last repair. DRC counts the
router's violations. The working-tree runs came before the commits that hold
their settings. Release 1.0's base layout used 14.7% with no overflow.

Measurement
-----------

The synthesized netlist equals the ECO revision's (the same file, byte for
byte): 39,826 cells, 10,738 registers, 6,857.4 um2 at scan size.

comp-1 took the 484-row outline, the nearest with 8n + 4 rows under the
die-area goal, and the first channel plan. It placed at +7.4 ps and routed at
+20.2 ps with no overflow. Its die is 199.422 x 135.000 um, aspect 1.4772,
1.5% off 1.5:1, so the outline moved to 480 rows of 3,643 sites (1.5012) with
the north pairs half an M4 pitch below the core's north edge.

comp-2 placed at -6.6 ps, the worst path from a configuration shadow in
the middle of the die to the gain apply unit, 152 um::

    u_gain_apply  -6.6  23  152.43  u_cfg_xfer.cfg_comp_en$_SDFF_PP0_/CLK -> u_gain_apply.low_product0[0][15]$_SDFF_PP0_/D

The repair after the tree closed it (+31.6 ps after the final stage). Its
14 um channel between the shaped heat pair and the history pair, whose pins
both face it, is narrower than release 1.0's rule of 14 um of rows within the
halos (18 um), which the floorplan check holds for this plan too. comp-3
widens that channel to 18.1 um and the west channel to 16.2 um (both whole
sites, so that the rules hold after the columns snap to the site grid),
which leaves 6.1 um for the two channels that no pins face.

comp-3 placed at +7.7 ps on the same path (120 um) and closed at +38.6 ps
at SS and +9.1 ps at FF. Global routing used 21.6% in all, 37.3% on M6 and
30.4% on M4, with 458,381 um of wire. It left 2 tracks of overflow on M6 in
the first pass and 1 after the last repair, at the east pin edge of the
history pair::

    violation type: Horizontal congestion
    	comment: capacity:6 usage:7 congestion:1
    	bbox = (102.6000, 71.8200) - (103.1700, 72.3900) on Layer -

The nets there are the history pair's shared write data (``wd_in`` of both
memories), which cross the pair on M6 and come down to the pins of the east
memory, with their hold buffers. Detailed routing ended with 0 violations.
The flow runs global and detailed routing in one stage, so detailed routing
started with this one track of overflow; no channel could widen, because the
three channels that pins face are at their rules' minimum and the overflow
lies over the macro, not in a channel.

Sign-off, in part
-----------------

``signoff run`` on comp-3 (bca11e0) with the lock, design, placement,
size, grid, structure, frozen, parasitics, electrical, slack, corners,
crossings, macros, lvs, routing, exceptions, clocks, sdc and constrained
checks passed all 19; the goals check could not judge the bench figures,
which a partial run does not measure. Its figures: die area 26,924 um2 (the
check's rounding of 26,923.5), core 25,495 um2, setup +47.1 ps at SS, hold
+9.3 ps, cell area 7,486.5 um2, wire length 359,830 um, 56,124 timed
endpoints. The frozen check found release 1.0's pin order on every edge.

The own checks on comp-3 (``make compact-own``) passed: the floorplan and
scan rules of the plan (outline, utilization 66.49% against 66.5 +- 1, aspect
1.5012, 16 chains of 664 to 700 flops), pix_clk insertion 272.5 ps at SS with
derates and skew 30.9, 20.5 and 20.6 ps at SS, TT and FF, all 16 chains
shifted, no unknown output after reset on the RTL, the synthesized and the
routed netlist, and 3.57% SLVT. Every bad case failed as it must, the three
of this plan among them::

    FAIL aspect: die 199.422 x 135.000 um, 1.4772 against 1.5 +- 1 %
    FAIL utilization: 66.49 % = (6857.4 um2 cells + 10094.7 um2 macros) / 25495.2 um2 core (196.722 x 129.600 um), target 53 % +- 1
    FAIL orientation u_window_ram1: FN, the middle row takes N

The equivalence checker proved the routed netlist equal to the ECO
revision's RTL, and found the inverted vout_de buffer in the bad copy.
``make compact-early compact-lock`` (the CI lane) passed in 174 s with 4
sign-off jobs.

Releases 1.0 and 1.1
--------------------

``make synth finish eco fast`` in a clean clone at bca11e0 rebuilt the
three layouts of the earlier releases in 461 s with the changed floorplan
script and settings; their final DEFs keep their MD5 sums:

================================== ================================
File                               MD5
================================== ================================
``build/layout/final.def``         d4c13e6011f7f9a4c698c7f2db83c962
``build/layout_eco/final.def``     c534ef1228ff209dd840052a761603d0
``build/layout_fast/final.def``    9a55d1cbfd6ec04af28ccb22c91bd6ab
================================== ================================

After the record run the parts that the two macro scripts and the two pin
scripts shared were moved into ``flow/memories.tcl`` and
``flow/pins_south.tcl`` (6953a4f, db37b74). Each move reran the floorplans of
release 1.0, release 1.1 and the derivative in the working tree, and each
floorplan database came out byte for byte as before, so no later stage ran
again and the four final DEFs kept the MD5 sums above and rec-1.2's. No clean
clone rebuilt them after these moves.

Record run
----------

rec-1.2 is ``make compact-signoff`` (``--record``) in a clean clone at
fa43aab with an empty HOME and build folder, on 15 cores: release 1.0's base
layout (final DEF d4c13e6011f7f9a4c698c7f2db83c962, release 1.0's), the
derivative to GDS and views (final DEF 6d63e46e40cb4b36906f22a7478dccc5, the
same as comp-3 in the working tree and as the rebuild after the macro
setting was renamed), the proof of its routed netlist, the sign-off run and
``make compact-own``. It ended with status 0 after 11,042 s::

    PASS  frozen       1 of 1 items passed, 204 s
    PASS  bench        16 of 16 items passed, 246 s
    PASS  drc          3 of 3 items passed, 3771 s
    PASS  ir           2 of 2 items passed, 5165 s
    PASS  mutants      2 of 2 items passed, 7617 s
    PASS  gatesim      24 of 24 items passed, 10527 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 128 s
    SIGNOFF PASS quire_irc-compact: 30 passed; not applicable: antenna, rebuilt, levels, record

It wrote the derivative's 16 rows of ``signoff.csv``, which are committed as
written. From its report:

============================== ================================================
Figure                         rec-1.2
============================== ================================================
setup, func, SS / TT / FF      +47.1 / +277.9 / +343.7 ps
hold, func, FF / TT / SS       +9.3 / +16.8 / +26.7 ps
setup, shift, SS               +685.0 ps
throughput, frame rate         2.0, 1.9695 Gpixel/s
latency                        6 cycles
die area                       26,923.5 um2 (goal at most 26,926)
synthesized, placed cells      39,826, 47,782
wire length                    359,834 um (M3 83,671, M6 78,785, M4 70,207)
power, TT, workload            35.51 mW (SRAMs 28.71, clock tree 1.63)
IR drop VDD / VSS              1.24% (8.68 mV) / 1.14% (8.01 mV)
coverage, lines / branches     99.679% / 99.202%
mutants, all / control         29 of 30 / 19 of 20
router violations, stock DRC   0; 34,015 markers in 16 stock rules, 59 windows
frozen pin order               0 changes against release 1.0's base layout
============================== ================================================

The worst setup path at SS is the gain interpolation's pixel-1 gain into the
gain apply's low product (u_gain_interp.gain_pix1[1] to
u_gain_apply.low_product1[1][15]). Both rails drop most at the zone row
memory between the heat pairs (25.7, 57.1 um), not in the east band beyond
the last VDD column where the plan expected it; VDD reads 1.24% against the
plan's estimate of about 2.0%, and VSS 1.14% against about 1.3%. The surviving mutants are the ECO revision's
two (``irc_gain_interp.sv:146`` and ``irc_dither.sv:152``). The gate-level
runs took 90,230 job-seconds, 79,403 of them on the routed netlist, whose
history run took 6,356 to 6,621 s from each start.

The own checks of ``make compact-own`` passed as in comp-3 (insertion
272.5 ps, skew 30.9 / 20.5 / 20.6 ps, 16 chains shifted, no unknown output
after reset, 3.57% SLVT), with every bad case failing as it must. The
floorplan check of fa43aab did not yet hold the rule that memories not
standing back to back keep their halos apart; that rule and its bad case
passed on the same placed DEF in the working tree at 17fd643.
