ECO revision, first whole sign-off run
======================================

``make signoff`` in a clean clone at commit 30c03f0, with an empty HOME and
build folder, built both revisions from the sources in 9.5 minutes: synthesis,
the base layout to GDS and views, the ECO source, its synthesis, the ECO stage
on the routed base, the ECO views and the proof of the ECO netlist, then the
own checks of both layouts, the ECO proofs and their bad cases. Its two
sign-off runs stopped at once, because the sign-off command refuses
``--record`` beside ``--release``: a release compares its figures with the
committed record and cannot write it. In the same clone and build, the ECO
configuration then ran alone on all 15 jobs::

   signoff run signoff/quire_irc_eco.toml -j 15 --record --out build/signoff_eco_rec

Verdict: **SIGNOFF PASS quire_irc-eco**, 29 checks passed with antenna,
rebuilt, levels, faults and record not applicable, in 2 hours 21 minutes
(8,442 s). It wrote the ECO revision's 17 figures into ``runs/signoff.csv``,
where the base revision's rows of the third full pass stay as they were.
The own checks on the ECO layout and every proof and bad case of the build
passed.

Sign-off summary
----------------

Seconds from the run's start until each check reported::

   PASS  lock, placement, size, grid, design, structure (59 s)
   PASS  electrical, parasitics, frozen, macros, slack (42 of 42), corners, equiv, crossings (171 s)
   PASS  bench        16 of 16 items passed, 198 s
   PASS  coverage, lvs, routing, exceptions, clocks, constrained, sdc (464 s)
   PASS  rtl          7 of 7 items passed, 698 s
   PASS  drc          3 of 3 items passed, 5154 s   (74 of 368 windows; 40,971 markers in 14 stock rules)
   PASS  power        4 of 4 items passed, 6357 s   (35.53 mW at TT on the workload)
   PASS  ir           2 of 2 items passed, 6460 s
   PASS  mutants      2 of 2 items passed, 6718 s   (29 of 30, 19 of 20)
   PASS  gatesim      24 of 24 items passed, 8431 s
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS quire_irc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against the base
----------------

The base figures are those of the third full pass (commit fb77fc6), whose
layout is the frozen start of this one.

========================== ======================= =======================
figure                     base                    ECO
========================== ======================= =======================
setup, func, SS            +43.5 ps                +39.2 ps
setup, func, TT / FF       +290.3 / +352.4 ps      +292.5 / +351.2 ps
hold, FF / TT / SS         +8.0 / +12.7 / +21.6 ps +8.3 / +13.1 / +21.5 ps
setup, shift, SS           +722.8 ps               +722.3 ps
placed standard cells      46,599                  46,714
synthesized cells          39,341                  39,826
wire length                328,042 um              330,335 um
power, TT, workload        35.49 mW                35.53 mW
IR drop VDD / VSS          1.43% / 1.01%           1.43% / 1.01%
DRC markers in stock rules 40,950                  40,971
========================== ======================= =======================

The frozen check counted 128 cells added, 0 moved, 13 removed and 0
resized. Clock tree, pins, pin order and outline are unchanged but for the 11
new flops that the configuration names, and the goal of at most 400 added or
moved cells holds with 128. The worst setup path at SS is now
``u_input.in_pix0[12]`` to ``u_luma.green_term[23]`` (+39.2 ps), because the
input registers also drive the new black tests, whose load slows them. The two surviving mutants are
those of the base revision (``irc_gain_interp.sv:146``, and
``irc_dither.sv:152``, which is line 149 of the base).

Gate-level simulation
---------------------

Every run passed on both netlists from three random starts and from all
ones. Wall time of each start, from the simulator's own log:

================ ================= ================
run              synthesized       routed
================ ================= ================
history          724 to 853 s      6,148 to 6,557 s
extremes         479 to 632 s      4,152 to 4,527 s
geometry         481 to 582 s      4,367 to 4,419 s
workload         227 to 280 s      2,076 to 2,364 s
reset_handshake  56 to 77 s        542 to 580 s
black_frames     4 to 10 s         38 to 42 s
black_level      under 1 s         5 to 6 s
black_off        under 1 s         5 to 6 s
the other four   2 to 8 s          19 to 39 s
================ ================= ================

The starts took about 81,400 job-seconds, against 85,700 for the base's in
the third full pass.

Layout
------

``doc/layout_eco.png`` is the ECO layout of this run, drawn by
``scripts/layout_picture.tcl`` in ``make eco`` and scaled to 800 pixels wide
and 128 colors with ImageMagick. At this scale it cannot be told from the
base's picture, since the 128 new cells sit in fill sites beside the
dither unit's loop.

Own checks on the ECO layout
----------------------------

===================================== ==========================================
check                                 result
===================================== ==========================================
pix_clk insertion, SS with derates    304.2 ps, limit 350 ps, in both modes
pix_clk skew, SS / TT / FF            30.9 / 21.9 / 17.7 ps, limit 80 ps
SRAM clock pins, SS                   arrival 273.3 to 299.2 ps
scan shift                            16 chains of 663 to 701 flops, 0 wrong bits
reset X (RTL, synthesis, layout)      no unknown control output after reset
SLVT share                            3.02% of standard cells, limit 28%
ECO netlist against the patched RTL   proved; one changed carry select found
bit-clear proof against 5334db3       proved; both bad cases found
===================================== ==========================================

After this run
--------------

Two commits after this run strengthen the ECO revision's checks without
changing its RTL or layout, so this run's figures stand for them. The run
test=black_level now ends with one legal frame whose blanking sequence sets
gains of 512 and 16,383, which adds about 5.6 million pixel cycles to that
run. The ECO configuration gained a fault that takes the black flag from the
scaled values, which test=black_level catches in a run of the fault check
alone (278 s). Neither had run in a whole sign-off run then; both passed in
release 1.0 (``release_1_0.rst``).

The new test=black_level ran on both ECO netlists of this run with the
simulator built by this run's gate-level commands (from its ``gatesim``
folder), only the bench files taken from commit 051ee75, from the same four
starts. All eight passed, with every frame of the run reported. A start took
199 to 208 s on the synthesized netlist and 1,861 to 1,911 s on the routed
one (3.0 us/s), so the run adds about 8,400 job-seconds to the ECO's
gate-level simulation.

Before a release, which compares its figures with ``runs/signoff.csv``, both
configurations ran in the same clone and build with ``--only size,placement,
routing,slack,exceptions,bench,record``. The record check passed 15 of 15
items for each, so the base's rows of the third full pass and the ECO's of
this run match what the build of commit 30c03f0 gives. Power and the ECO's
cell count were not measured by that partial run.

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone at commit 658d8a4
then started both revisions' runs with the release bars, and was stopped
after 18 minutes of sign-off with no error. By then 21 checks of the base
(bench, rtl and coverage among them) and 19 of the ECO had passed, and none had failed.
It has no verdict.
