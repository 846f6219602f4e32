Release 1.1
===========

Release 1.1 is the 1.2 GHz grade (``doc/fast.rst``) at commit a6a89eb.
``make fast-signoff SIGNOFF_FLAGS=--release`` ran in a clean clone at that
commit, with an empty HOME and build folder, on this machine's 15 cores. It
built release 1.0's base layout, whose outline, pins and pin order the grade
keeps, and then the grade: synthesis of the ECO revision's sources at 833 ps,
layout to GDS and views, and the grade's testbench copy. It proved the grade's
routed netlist against the ECO revision's RTL and ran the sign-off command on
the grade with the release bars on 15 jobs. After that it ran the own checks
on the grade's layout with their bad cases, and the bad case of the proof. The
command ended with status 0 after 15,109 s (4 hours 12 minutes). The builds
and the proof took the first 7 minutes 27 seconds, the sign-off run 14,570 s
(from the proof's end to the sign-off command's exit status, by file times),
and the own checks with their bad cases the last minute and a half.

The verdict, from the sign-off command's summary line::

   SIGNOFF PASS quire_irc-fast: 31 passed; not applicable: antenna, rebuilt, levels

The report says ``"release": true``, and no check was left unrun. The
record check compared the grade's 16 recorded figures with
``runs/signoff.csv``, which fastrec2 wrote at d1d1a67, and all 16 match: 18
of 18 items. Release 1.0's inputs (``tb/``, ``eco/``, the base sources,
constraints and configurations) are the same at a6a89eb as at 4861065. The
base layout that this run built has the same final DEF as release 1.0,
d4c13e6011f7f9a4c698c7f2db83c962 by MD5. The grade's final DEF is
9a55d1cbfd6ec04af28ccb22c91bd6ab, the same as fastrec2's, and so is the MD5 of
its routed netlist.

What changed since fastrec2
---------------------------

The grade's design description names its own testbench, the ECO revision's
with ``tests/fast_bench_scaled.patch`` applied to a copy exactly (``make
fast-bench-source``). The patch is part of the project's locked inputs; the
four windows that it counts in pixel periods are listed in the grade's plan
(``doc/fast.rst``, section Checks and deliverables). The grade's six rows left
the testbench's pending list, which is now empty. The reset fault that the
scaled copy's own bad case planted is now a fault of the grade's
configuration (``tests/cases/shadow_gate_no_reset.patch``). This run is the
first whole sign-off run of test=reset_handshake and test=black_frames at
0.833 ns, of the grade's coverage and mutant checks, and of that fault.

Sign-off summary
----------------

Seconds from the run's start until each check reported::

   PASS  lock .. frozen, corners, crossings       252 s   (lock, placement, size, grid, structure,
                                                           design, parasitics, electrical, slack)
   PASS  bench        16 of 16                    288 s
   PASS  equiv, macros, coverage (3 of 3), lvs    412 s
   PASS  routing, exceptions, clocks, sdc,        702 s
         constrained
   PASS  rtl          7 of 7                    2,241 s
   PASS  power        4 of 4                    7,660 s
   PASS  drc          3 of 3                    8,075 s
   PASS  ir           2 of 2                    8,328 s
   PASS  mutants      2 of 2                    9,942 s
   PASS  gatesim     24 of 24                  14,443 s
   PASS  goals 5 of 5, faults 2 of 2, record 18 of 18

For the release's first 2 hours 46 minutes, a partial run with ``--record`` of lock,
design, bench, coverage and mutants shared the machine at lower priority.
Its bench figures equalled the record (2.401, 2.3644 Gpixel/s, 6 cycles), and
it was stopped during its mutant check to give the release the cores; it
wrote nothing. The release's own run measured the same bench figures, so
``runs/signoff.csv`` is unchanged. A CI run (ci-13) also ran beside this
release's last gate-level runs.

Function checks
---------------

=========================================== ==========================================
Check                                       Release 1.1
=========================================== ==========================================
bench, 12 runs at 0.833 ns                  12 of 12 BENCH PASS; the runs applied
                                            0.834 ns (half period rounded to 1 ps)
gatesim, both netlists                      24 of 24, each from three random starts
                                            and from all ones
coverage                                    lines 99.679% (1,243 of 1,247), branches
                                            99.202% (497 of 501)
mutants, all / control                      29 of 30 (96.7%) / 19 of 20 (95%); one
                                            more proved equivalent, two set aside and
                                            redrawn by the command's rule
faults                                      2 of 2 caught
goals                                       2.401 Gpixel/s (>= 2.4), 2.3644 Gpixel/s
                                            frame rate (>= 2.32), 6 cycles (<= 6),
                                            die 33,658 um2 (33,650 to 33,666)
=========================================== ==========================================

The two surviving mutants are the ECO revision's two, which the README argues
(``irc_gain_interp.sv:146``, and ``irc_dither.sv:152``, line 149 of the base):

   survivor 26 (all): irc_gain_interp.sv:146: bit 0 of a constant inverted in 'fill_step == STEP_CAPTURE'
   survivor 101 (control): irc_dither.sv:152: u_dither.request_pending stuck at 0 in 'request_pending <= 1'b0;'

The fault check caught both faults in the runs that it names::

   shadow_gate_no_reset  caught by bench:run/test=black_frames,period_ns=0.833: BENCH FAIL, after:
     MISMATCH at 9354.1 ns: cycle 11216 (frame 0, frame cycle 99, input line 0): vout_pix1 expected 00000001 got 00000000
   eco_black_from_value  caught by bench:run/test=black_level,period_ns=0.833: BENCH FAIL, after:
     MISMATCH at 4712125.9 ns: cycle 5650031 (frame 18, frame cycle 367, input line 0): vout_pix0 expected 0461441b got 0461441a

Gate-level runs on the grade's netlists took 117,519 CPU seconds in the
simulator, by its own counts: 16,106 on the synthesized netlist and 101,413
on the routed one, 48 runs each. The two new tests took 619 to 643 s
(reset_handshake) and 48 to 53 s (black_frames) a start on the routed
netlist. The history run on the routed netlist, 7,400 to 8,400 s a start,
set the length of the gate-level check.

Layout and timing
-----------------

The layout is fastrec2's (same final DEF), and its figures are the same:

========================================= ==================================
Figure                                    Release 1.1
========================================= ==================================
setup slack, func SS / TT / FF            +29.0 / +159.4 / +206.6 ps
hold slack, func FF / TT / SS             +7.9 / +15.5 / +26.4 ps
setup slack, shift SS                     +519.8 ps
power, workload at TT                     42.31 mW
static IR drop, VDD                       1.66% (limit 3%)
cells                                     40,205 synthesized, 47,195 placed
wire length                               338,727 um
DRC, LVS                                  0 violations, 41,153 stock markers;
                                          LVS clean
frozen against release 1.0                pins, pin order and outline unchanged
========================================= ==================================

Own checks and proofs
---------------------

In the same run, on the grade's layout: pix_clk insertion 291.3 ps at SS with
5% OCV (limit 350 ps) in both modes; skew 24.8 / 15.6 / 12.8 ps at SS / TT /
FF (limit 80 ps); all 16 scan chains shift their patterns in exactly their
lengths; no control output unknown after reset on the RTL, the synthesized
or the routed netlist; SLVT 5.40% of standard cells (limit 28%). Each bad
case of these checks failed as it should. The equivalence checker proved the
routed netlist equal to the ECO revision's RTL (EQUIVALENT, its certificate
accepted, scan_en held at 0), and found its bad case, ``vout_de`` through an
inverter, NOT-EQUIVALENT.

Log excerpt
-----------

The tail of the sign-off command's output in this run::

   PASS  gatesim      24 of 24 items passed, 14443 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 117 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_gpixels_per_s=2.401 bench_frame_gpixels_per_s=2.3644 bench_latency_cycles=6 synth_cells=40205
     die_area_um2=33658 core_area_um2=32060 cell_area_um2=7460 wire_length_um=3.3873e+05 power_mw=42.31
     period_ns=0.833 setup_slack_ns=0.029001 ...
   SIGNOFF PASS quire_irc-fast: 31 passed; not applicable: antenna, rebuilt, levels

Picture
-------

Scaled to 800 pixels wide and 128 colors with ImageMagick, the picture that
this run's ``make fast`` drew equals ``doc/layout_fast.png`` pixel for pixel
(ImageMagick ``compare -metric AE``: 0 pixels differ).
