Release 1.2
===========

Release 1.2 is the compact derivative (``doc/compact.rst``) at commit
0cfc3f4. ``make compact-signoff SIGNOFF_FLAGS=--release`` ran in a clean
clone at that commit, with an empty HOME and build folder, on this machine's
15 cores. It built release 1.0's base layout, whose pin order the derivative
keeps, then the derivative: synthesis of the ECO revision's sources at 1.0
GHz, layout to GDS and views. It proved the derivative's routed netlist
against the ECO revision's RTL, ran the sign-off command on the derivative
with the release bars on 15 jobs, and then ``make compact-own``: the
floorplan and scan rules, the own checks and the proof's bad case, each with
its bad cases. The command ended with status 0 after 15,177 s (4 hours 13
minutes). From its sixth minute on, the run shared the machine with the layout
and partial sign-off runs of the mended configuration transfer
(``runs/xfer_mend.rst``) and, for its last 35 minutes, with ci-18, at loads
of up to 29 on 15 cores, so it took longer than the record run's 11,042 s.

The verdict, from the sign-off command's summary line::

   SIGNOFF PASS quire_irc-compact: 30 passed; not applicable: lock, antenna, rebuilt, levels

The report says ``"release": true``. The lock check had nothing to compare,
because the clone stood outside the folder that holds the locked files; in
the working tree at the same locked files, ``signoff run
signoff/quire_irc_compact.toml --only lock`` passed 3 of 3. The record check
compared the derivative's recorded figures with ``runs/signoff.csv``, which
rec-1.2 wrote at fa43aab, and all match: 18 of 18 items. The base layout that
this run built has release 1.0's final DEF, d4c13e6011f7f9a4c698c7f2db83c962
by MD5, and the derivative's final DEF is 6d63e46e40cb4b36906f22a7478dccc5,
the same as rec-1.2's and comp-3's.

Sign-off summary
----------------

Seconds from the sign-off run's start until each check reported::

   PASS  placement .. design (12 checks)            198 s
   PASS  equiv, bench (16 of 16), lvs, routing      381 s
   PASS  coverage (3 of 3), clocks, sdc,            558 s
         constrained, exceptions
   PASS  rtl          7 of 7                      4,108 s
   PASS  power        4 of 4                      7,887 s
   PASS  ir           2 of 2                      9,177 s
   PASS  drc          3 of 3                      9,243 s
   PASS  mutants      2 of 2                     12,402 s
   PASS  gatesim      24 of 24                   14,538 s
   PASS  goals, faults (1 of 1), record (18 of 18)

========================================= ==================================
Figure                                    Release 1.2
========================================= ==================================
setup slack, func SS / TT / FF            +47.1 / +277.9 / +343.7 ps
hold slack, func FF / TT / SS             +9.3 / +16.8 / +26.7 ps
setup slack, shift SS                     +685.0 ps
throughput, frame rate, latency           2.0, 1.9695 Gpixel/s, 6 cycles
die area                                  26,923.5 um2 (goal at most 26,926)
cells                                     39,826 synthesized, 47,782 placed
wire length                               359,834 um
power, workload at TT                     35.51 mW
static IR drop, VDD / VSS                 1.24% / 1.14% (limit 3%), both at
                                          the zone row memory
coverage, lines / branches                99.679% / 99.202%
mutants, all / control                    29 of 30 / 19 of 20
DRC, LVS                                  0 violations, 34,015 stock markers
                                          in 16 rules (59 of 294 windows);
                                          LVS clean
frozen against release 1.0                pin order unchanged
========================================= ==================================

The surviving mutants are the ECO revision's two, ``irc_gain_interp.sv``
line 146 and ``irc_dither.sv`` line 152 of the patched source.

Own checks and proofs
---------------------

In the same run, on the derivative's layout: pix_clk insertion 272.5 ps at
SS with 5% OCV (limit 350 ps) in both modes; skew 30.9 / 20.5 / 20.6 ps at SS
/ TT / FF (limit 80 ps); all 16 scan chains shift their patterns in exactly
their lengths; no control output unknown after reset on the RTL, the
synthesized or the routed netlist; SLVT 3.57% of 47,782 standard cells
(limit 28%). The floorplan rules of the compact plan passed, and each bad
case of these checks failed as it should. The equivalence checker proved the
routed netlist equal to the ECO revision's RTL and found its bad case
NOT-EQUIVALENT.

Picture
-------

Scaled to 800 pixels wide and 128 colors with ImageMagick, the picture that
this run's ``make compact`` drew equals ``doc/layout_compact.png`` pixel for
pixel (ImageMagick ``compare -metric AE``: 0 pixels differ).

Known faults
------------

The release carries the two faults of the configuration transfer that
commit 682a3b2 mends after it: two status events of one kind within about a
pclk period are both lost, and a pixel reset just before the grant of a
transfer gives FRAME_COUNT 0 (``runs/xfer_mend.rst``). Releases 1.0 and 1.1
carry them too.
