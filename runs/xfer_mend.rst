Configuration transfer mend
===========================

Two bugs of the pclk side of the configuration transfer were found in
``irc_cfg_xfer``, and so in every laid-out revision: release 1.0's base and
ECO layouts, the 1.2 GHz grade of release 1.1 and the compact derivative of
release 1.2. Neither corrupts pixel data.

* Each status event flipped a toggle that crossed through a synchronizer, so
  two events of one kind between two samples of its first stage cancelled and
  neither was reported. Two geometry errors from frame starts 2 to 9 cycles
  apart, or two missed transfers of one unfinished transfer, left STATUS and
  irq low, against the 7-cycle rule of the Quire-IRC ports and registers,
  section Interrupt.
* The offered frame count was cleared by the pixel reset at the pix_clk edge
  that drops the request, while the synchronized request and pixel-running
  levels can still grant for up to two pclk edges. A pixel reset that fell
  before the grant of a transfer then gave FRAME_COUNT 0 in simulation, and
  in silicon any mix of the old and new bits, against section FRAME_COUNT,
  which keeps the count of that transfer.

The mend (commit 682a3b2) gives each event kind a four-bit Gray count in
place of the toggle, with the synchronizer, the two later stages and the
masking around resets as before, and takes the reset off the offered frame
count, which loads only as a request rises. The crossing reasons of the four
sign-off configurations, the constraint comments and the specification
(sections Configuration transfer and Resets) say what the mended RTL does.

Tests
-----

Two sequences were added to the testbench from the ports and registers
document: ``status_pairs`` at the end of the registers run and
``count_reset`` at the end of the reset_pixel run. They sit inside existing
runs because the ECO and 1.2 GHz benches already have the twelve runs that
the sign-off command allows. Each was run in the simulator on the RTL before
and after the mend, with the testbench of commit 9689ebe:

============================== ============================================ ==========
run, seed 1                    RTL before the mend (0cfc3f4)                mended RTL
============================== ============================================ ==========
registers (status_pairs)       BENCH FAIL, 144 errors: both events of 36 of BENCH PASS
                               80 gap and pclk-phase trials lost, for each
                               kind, at every gap from 2 to 9
reset_pixel (count_reset)      BENCH FAIL: n = 9 to 20 read FRAME_COUNT 0   BENCH PASS
                               in and after the reset, against 3
============================== ============================================ ==========

In count_reset, n = 0 to 8 saw no bus hold and read the old count 2, as the
document allows; 12 of the 21 trials were granted after the fall. Written
first as runs of their own, the sequences also failed on the released RTL
and passed on the mended one in Verilator at 1.0 ns, and passed on the
mended RTL in the simulator at 0.833 ns and with seeds 2 and 3. In the
sign-off command's bench, which runs in Verilator, both runs pass on the
mended RTL for the base and the ECO revision at 1.0 ns and for the 1.2 GHz
grade at 0.833 ns.

The tests have weaknesses: count_reset sweeps the fall at one pclk phase, at
which no grant comes before the fall for any n from 0 to 20, and the missed
pair is only required by cycle 256 of the later frame, which is as far as
the documents bound it, so a late report before then would pass.

Layouts
-------

Every revision was laid out anew from the mended RTL in the working tree,
from synthesis to the final database on 4 threads (``make synth finish eco
fast compact``), in the outlines, pins and macro plans of release 1.0, 1.1
and 1.2. The ECO revision is again the scripted ECO stage on the routed base.
Synthesis gave 39,408 standard cells and 10,799 registers for the base
(39,341 and 10,727 at release 1.0), and 39,657 and 10,810 for the ECO
revision's sources, whose netlist the derivative shares (39,826 and 10,738
before); the grade, synthesized at 833 ps, gave 40,211 and 10,810 (40,205 at
release 1.1).

Three faults of the flow showed on the new netlist and were mended before
the runs of the table:

* The base's outline is sized from the netlist, and came out one site column
  wider (224.424 um). The requirements fix the outline at RTL freeze, so the
  base now gives release 1.0's 540 rows of 4,072 sites.
* The pin placer follows the netlist and moved some APB pins on the north
  edge, which the grade and the ECO revision must keep. The base now takes
  release 1.0's pin list, as the grade did.
* The ECO stage stopped twice: CTRL bit 0's read term now sits behind two
  inverters, and a hold buffer on ``loop_residue[1][1]``'s output feeds both
  the next scan flop and a functional gate. The stage now walks through
  buffers and inverter pairs to the term, and looks through such a shared
  buffer, moving only its functional loads.

Each layout was then judged by the sign-off command with ``--only`` size,
equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing,
antenna, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals, on 3 or 4 jobs beside other runs. Every
check passed but goals, which fails in any such run because the bench, which
gives the throughput figures, was left out; antenna is not applicable, as in
the whole runs.

======================== ======= ======= ======= =======
figure                   base    ECO     1.2 GHz compact
======================== ======= ======= ======= =======
setup at SS, func (ps)   +37.6   +37.6   +30.2   +32.5
setup at TT, func (ps)   +280.8  +280.5  +171.7  +264.2
setup at FF, func (ps)   +340.6  +341.3  +212.9  +328.5
hold, worst, FF (ps)     +8.9    +8.9    +7.1    +6.3
setup at SS, shift (ps)  +751.8  +751.3  +565.0  +745.3
cells placed             46,673  46,790  47,559  47,259
wire length (um)         335,197 337,571 338,887 352,230
ECO cells added or moved n/a     130     n/a     n/a
frozen items             n/a     pass    pass    pass
======================== ======= ======= ======= =======

The layout tool's own figures after its final stage were +31.1 ps and +9.4
ps (base), +31.1 ps and +9.2 ps (ECO), +23.9 ps and +8.6 ps (1.2 GHz grade,
at 833 ps) and +25.0 ps and +8.0 ps (compact derivative). Global routing
ended with 1 to 3 tracks of overflow on as many gcell edges (base 1,
grade 3, derivative 1 after its last repair), and the detailed router left 0
violations in each layout. The ECO stage added 116 cells for the change and 14 for
repair (130 by the frozen check, 0 moved). In the same working tree the
sign-off command's lock, design, bench, coverage and mutant checks passed on
the base (bench 13 of 13 items, coverage 3 of 3, mutants 29 of 30 and 19 of
20 with the two survivors of the released revisions, ``irc_gain_interp.sv``
line 146 and ``irc_dither.sv`` line 149), and its lock, design and bench
checks on the ECO revision and on the 1.2 GHz grade's testbench copy (16 of
16 items each). The ECO revision's proofs passed
against the new freeze commit (bit_clear in 66 s, pass_flag in 73 s, both
bad-case jobs found a difference), and the ECO layout's netlist was proved
equal to the patched RTL.

The tail of the base's partial run::

   PASS  slack        42 of 42 items passed, 1996 s
   PASS  rtl          7 of 7 items passed, 3037 s
   PASS  clocks       16 of 16 items passed, 3490 s
   ERROR goals        2 of 5 items passed, 0 s
           error bench_gpixels_per_s: this run measured no figure bench_gpixels_per_s; ...
   figures: synth_cells=39408 die_area_um2=33658 core_area_um2=32060 cell_area_um2=7424
     wire_length_um=3.352e+05 period_ns=1 setup_slack_ns=0.037568 hold_slack_ns=0.008918 ...
   SIGNOFF FAIL quire_irc-base (not signed off): 18 passed; failed: goals; not applicable: frozen,
     antenna; not run: lock, design, bench, coverage, mutants, gatesim, power, ir, drc, ...

``doc/layout_mend.png`` is the mended base's routed layout of mend-1, drawn
by ``scripts/layout_picture.tcl`` in ``make finish`` and scaled to 800 pixels
wide and 128 colors with ImageMagick like the release pictures. Macros, pins
and grid are release 1.0's; the cells are placed anew.

Not run
-------

No revision of the mended RTL has had a whole sign-off run: gate-level
simulation, power, IR drop, DRC and the faults of the configurations were
not run on these layouts, nor the own checks of clock, scan shift, reset
and SLVT, and no record of their figures is written, so none of them is
signed off. The layouts of releases 1.0, 1.1 and 1.2 carry both bugs.
