Record run of the mended compact derivative (rec-c1)
====================================================

``make compact-signoff`` (``--record``, the default) ran in a clean clone at
commit 53b5517, with an empty HOME and build folder, on this machine's 15
cores, with nothing else running. It built the base layout from the mended
RTL in release 1.0's outline and pins, whose pin order the derivative keeps,
then the derivative: synthesis of the ECO revision's sources at 1.0 GHz,
layout to GDS and views in the derivative's own outline and macro plan. It
proved the derivative's routed netlist equal to the ECO revision's RTL, ran
the sign-off command on the derivative on 15 jobs, and then ``make
compact-own``: the floorplan and scan rules, the own checks and the proof's
bad case, each with its bad cases. The clone stood beside the locked files,
so the lock check compared them: 3 of 3.

The command ended with status 0 after 9,309 s (2 hours 35 minutes). By file
times the builds and the proof took the first 4 minutes 35 seconds, the
sign-off run 8,893 s, and the own checks with their bad cases the last 2
minutes 13 seconds. The base's final DEF is rec-m1's (a87377d6...), and the
derivative's final DEF is mend-1's (ef750571...), byte for byte. An earlier
start of the same run, at commit 72d3855, was cut off when its machine was
shut down, and left no verdict.

The tail of the sign-off run::

   PASS  drc          3 of 3 items passed, 5712 s
   PASS  rtl          7 of 7 items passed, 6137 s
   PASS  power        4 of 4 items passed, 6209 s
   PASS  ir           2 of 2 items passed, 6276 s
   PASS  mutants      2 of 2 items passed, 8608 s
   PASS  gatesim      24 of 24 items passed, 8742 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 150 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quire_irc-compact: 30 passed; not applicable: antenna, rebuilt, levels, record

Every other check passed: lock 3 of 3, placement 4 of 4, grid 7 of 7, size 2
of 2, structure 7 of 7, macros 15 of 15, frozen 1 of 1 (pin order against
the base layout), slack 42 of 42, crossings 12 of 12, design 14 of 14, equiv
6 of 6, bench 16 of 16, lvs 7 of 7, coverage 3 of 3, routing 6 of 6, clocks
16 of 16, constrained 19 of 19, exceptions 3 of 3, sdc 23 of 23. The run
wrote the derivative's 16 rows of ``runs/signoff.csv``.

Figures
-------

The rec-c1 column is the run's ``report.json``, its floorplan check and its
layout log; the release 1.2 column is ``release_1_2.rst``, and its starting
utilization, global route and routing resource come from rec-1.2's layout
(``compact.rst``), which the release run rebuilt byte for byte.

================================ =============================== ==================
Figure                           rec-c1 (mended RTL)             release 1.2
================================ =============================== ==================
setup slack, func SS / TT / FF   +32.5 / +264.2 / +328.5 ps      +47.1 / +277.9 /
                                                                 +343.7 ps
hold slack, func FF / TT / SS    +6.3 / +14.1 / +25.4 ps         +9.3 / +16.8 /
                                                                 +26.7 ps
setup slack, shift SS            +745.3 ps                       +685.0 ps
throughput, frame rate, latency  2.0, 1.9695 Gpixel/s, 6         the same
power, workload at TT            35.59 mW                        35.51 mW
static IR drop, VDD / VSS        1.26% / 1.17%, both at the zone 1.24% / 1.14%
                                 row memory
die area                         26,923.5 um2 (goal at most      the same
                                 26,926)
starting utilization             66.54% by the floorplan check   66.49%
cells                            39,657 synthesized, 47,259      39,826, 47,782
                                 placed
wire length                      352,230 um                      359,834 um
global route overflow            2 tracks on M6 in the first     the same
                                 pass, 1 after the last repair;
                                 0 router violations
routing resource used            21.14% (M6 37.48%)              21.6% (M6 37.3%)
DRC, LVS                         0 violations, 33,265 stock      0 violations,
                                 markers in 16 rules (59 of 294  34,015 markers;
                                 windows); LVS clean             LVS clean
coverage, lines / branches       99.68% / 99.20%                 the same
mutants, all / control           29 of 30 / 19 of 20             the same
================================ =============================== ==================

The worst setup path at SS is the dither unit's loop, from
``u_dither.loop_pass[0]`` back to itself; release 1.2's ran from the gain
interpolation to the gain apply. The worst hold endpoint is a write data pin
of ``u_shaped_heat_ram1`` at FF. The one track of overflow left after the last
repair lies at x = 102.6 um, y = 79.8 um, at the east pin edge of the history
pair, where release 1.2's lay too. The two surviving mutants are the ECO
revision's two, ``irc_gain_interp.sv`` line 146 and ``irc_dither.sv`` line
152 of the patched source. The fault check caught the configuration's fault,
eco_black_from_value, in test=black_level. The ``rtl`` check left 262 of
33,658 compare points to 64 random runs of 20,000 cycles and says that it is
not a full proof; the project's own proof below is full.

Own checks and proofs
---------------------

In the same run, on the derivative's layout: pix_clk insertion 284.5 ps at
SS with 5% OCV (limit 350 ps) in both modes, SRAM clock pins 268.6 to 282.3
ps; skew 23.5 / 18.3 / 17.0 ps at SS / TT / FF (limit 80 ps); all 16 scan
chains, of 664 to 720 flops, shift their patterns in exactly their lengths;
no control output unknown after reset on the RTL, the synthesized and the
routed netlist; SLVT on 3.91% of 47,259 standard cells (limit 28%). The
floorplan rules of the compact plan passed (utilization 66.54% against 66.5%
+- 1, aspect 1.5012). Each own check failed on its bad input as it must, and
the proof of the routed netlist against the ECO revision's RTL proved
(EQUIVALENT, exit 0) and found the difference in its bad copy
(NOT-EQUIVALENT, exit 1).

``doc/layout_compact_mend.png`` is this run's routed layout of the
derivative, drawn by ``scripts/layout_picture.tcl`` in the layout's finishing
stage and scaled to 800 pixels wide and 128 colors with ImageMagick like the
other pictures. Its macros and pins are release 1.2's, and the cells are
placed anew.

Not run
-------

This run used ``--record``, not the release bars, so it is no release. No
run has compared these figures with ``runs/signoff.csv`` under
``SIGNOFF_FLAGS=--release``.
