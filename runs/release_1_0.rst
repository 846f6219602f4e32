Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone at commit 4861065,
with an empty HOME and build folder, on this machine's 15 cores. It built both
revisions from the sources (synthesis, the base layout to GDS and views, the
ECO source, its synthesis, the ECO stage on the routed base, the ECO views
and the proof of the ECO netlist) in 4 minutes 21 seconds, ran the sign-off
command on both revisions side by side with the release bars (7 jobs for the
base, 8 for the ECO), then the own checks of both layouts with their bad
cases and the ECO proofs with theirs. The whole command took 4 hours 7
minutes (14,819 s) and ended with status 0.

Verdicts, from the sign-off command's own summary lines::

   SIGNOFF PASS quire_irc-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS quire_irc-eco: 31 passed; not applicable: antenna, rebuilt, levels

Both reports say ``"release": true`` with no check left unrun. The record
check compared each revision's figures with ``runs/signoff.csv`` and passed
18 of 18 items for the base and 19 of 19 for the ECO, so the figures of the
third full pass (base) and of eco-2 (ECO) are those that this commit builds.
This run is the first whole sign-off run of the ECO bench's gain frames and
of the ECO configuration's fault: bench 16 of 16, gatesim 24 of 24 with
test=black_level on both netlists, faults 1 of 1.

Sign-off summary
----------------

Seconds from each run's start until a check reported, the two runs sharing
the machine::

   base                                                  ECO
   PASS  lock .. crossings, equiv, lvs    187 s          PASS  lock .. slack, frozen        181 s
   PASS  electrical .. slack (42 of 42)   250 s          PASS  equiv, crossings, lvs        311 s
   PASS  routing      6 of 6          2,828 s            PASS  clocks, constrained, sdc     505 s
   PASS  clocks, constrained, sdc     6,003 s            PASS  bench       16 of 16         539 s
   PASS  bench       13 of 13         6,201 s            PASS  coverage     3 of 3        1,952 s
   PASS  coverage     3 of 3          6,294 s            PASS  power        4 of 4        5,063 s
   PASS  macros      15 of 15         7,067 s            PASS  routing      6 of 6        6,728 s
   PASS  rtl          7 of 7          8,308 s            PASS  rtl          7 of 7        6,788 s
   PASS  power        4 of 4          9,662 s            PASS  ir           2 of 2        6,916 s
   PASS  ir           2 of 2         10,139 s            PASS  macros      15 of 15       7,070 s
   PASS  drc          3 of 3         11,825 s            PASS  drc          3 of 3        7,777 s
   PASS  gatesim     18 of 18        13,150 s            PASS  gatesim     24 of 24      13,141 s
   PASS  mutants      2 of 2         14,083 s            PASS  mutants      2 of 2       13,981 s
   PASS  goals 5 of 5, faults 1 of 1, record 18 of 18    PASS  goals 6 of 6, faults 1 of 1, record 19 of 19

Figures
-------

From the two reports of this run (``report.json`` of each).

============================ ========================= =========================
figure                       base                      ECO
============================ ========================= =========================
setup, func, SS / TT / FF    +43.5 / +290.3 / +352.4 ps +39.2 / +292.5 / +351.2 ps
hold, func, FF / TT / SS     +8.0 / +12.7 / +21.6 ps   +8.3 / +13.1 / +21.5 ps
setup, shift, SS             +722.8 ps                 +722.3 ps
throughput, frame rate       2.0, 1.9695 Gpixel/s      2.0, 1.9695 Gpixel/s
latency                      6 cycles                  6 cycles
synthesized cells            39,341                    39,826
placed standard cells        46,599                    46,714
cells added, moved (ECO)     n/a                       128, 0 (13 removed, 0 resized)
wire length                  328,042 um                330,335 um
power, TT, workload          35.49 mW                  35.53 mW
IR drop VDD                  1.43%                     1.43%
coverage, lines / branches   99.67% / 99.20%           99.68% / 99.20%
mutants, all / control       29 of 30 / 19 of 20       29 of 30 / 19 of 20
router violations            0                         0
DRC markers in stock rules   40,950                    40,971
============================ ========================= =========================

The surviving mutants are the two listed in the README
(``irc_gain_interp.sv:146``; ``irc_dither.sv:149``, line 152 in the ECO
source).

Gate-level simulation
---------------------

Every run passed on both netlists of each revision from three random starts
and from all ones. Job-seconds from the simulator's own wall times: base
8,422 synthesized and 70,055 routed; ECO 9,522 synthesized and 78,176 routed
(test=black_level 218 to 260 s and 2,012 to 2,035 s a start), about 166,000
in all.

Own checks and proofs
---------------------

Both layouts: pix_clk insertion 304.2 ps at SS with derates (limit 350 ps)
in both modes; skew 30.9 / 22.0 / 17.7 ps (base) and 30.9 / 21.9 / 17.7 ps
(ECO) at SS / TT / FF (limit 80 ps); 16 scan chains of 663 to 700 flops
(base) and 663 to 701 (ECO) shift with 0 wrong bits; no control output
unknown after reset on the RTL, the synthesized and the routed netlist; SLVT
3.02% of standard cells (limit 28%). The seven bad cases under
``tests/cases/``, run on the base layout, each failed as they should. The
ECO netlist was proved equal to the patched RTL and the patched RTL with
BLACK_EN clear to the RTL of the freeze commit; each of their bad cases was
found not equivalent.

The sign-off command's ``rtl`` check says of both revisions that it is not a
full proof: it proved 10,476 of 10,740 registers' next states of the base
against the RTL (10,492 of 10,751 of the ECO), and the other 264 (259), in
the products and sums of the gain interpolation and application, the curve,
the heat table, the luma terms and the map's diffusion and history, rest on
64 random runs of 20,000 cycles, which showed no difference. The project's
own proof of the ECO netlist against the patched RTL in this run was full (a
certificate accepted, scan_en held at 0). In the same clone after the run,
``make equiv EQUIV_NETLIST=build/layout/final.v EQUIV_NAME=base_final``
proved the routed base netlist equal to the RTL in the same way (197 s, the
83,721 tap, filler and decap instances dropped from the netlist). A first
attempt gave ``THREADS=8`` on the command line; the layout stages take the
thread count as an input and were redone at eight threads, with the same
final DEF and netlist. They were then redone at the pinned four threads for
the proof above, and that final DEF is byte for byte the one that the base
sign-off run read.

Pictures
--------

Scaled to 800 pixels wide and 128 colors with ImageMagick, the pictures that
this run's ``make finish`` and ``make eco`` drew equal ``doc/layout.png`` and
``doc/layout_eco.png`` pixel for pixel.
