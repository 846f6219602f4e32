First full pass to GDS
======================

The first pass took the 33-point netlist of the first synthesis through the
clock tree, routing, fill and the GDS merge, and ran the whole sign-off on it
(``signoff run signoff/quire_irc.toml --out build/signoff_full -j 4``, 81
minutes). The RTL of the working tree had moved on to 65 points and a new
register file by then, so the checks that compare the layout with the RTL
were expected to fail. Verdict: SIGNOFF FAIL.

Layout and timing
-----------------

Every layout and deck check passed: placement, macros, grid, routing (0
router violations), power, IR drop, DRC (0 markers beyond the 29,240 in rules
that stock blocks also break) and LVS. The functional mode met setup and hold
at every corner::

   setup/func/SS   +0.03967 ns  u_map_seq.u_diffuse.centre_weight[2] to centre_product[16]
   hold/func/FF    +0.009671 ns
   ir_drop_pct     1.42 (VDD), 0.72 (VSS) against 3.0
   power_mw        35.5 at TT, 28.7 of it the SRAMs' own figures

The shift mode failed setup by 4.68 ns on 1,073 endpoints::

   setup/shift/SS: -4.6776 ns, scan_en to u_cfg_xfer.cfg_gain_points[41]/SE

The cause was in the constraints. The crossing bounds of the shadow copy
started at ``[get_clocks pclk]``, and the scan ports carry 4.5 ns input delays
on both clocks, so the 1 ns bound also covered scan_en and scan_in into the
shadow flops. The bounds now start at ``[all_registers -clock pclk]`` (and
pix_clk for the other direction), which leaves the scan ports to their own
budgets (commit 1e6fdda).

The project's own clock check on this layout gave 278.3 ps of insertion on
pix_clk at SS with derates (257.9 ps without), against 350 ps, and skew of
27.8, 17.7 and 15.5 ps at SS, TT and FF against 80 ps. The planned trunk on
M6 and M7 was not built: below a trunk's taps the tree builder left gated
branches unbalanced, while the plain tree with clock wires priced on M5, LVT
buffers and LVT clock gates already met the cap.

Function
--------

* bench: 13 of 14 items. The geometry run failed because the blanking check
  counted cycles since the last DE instead of idle cycles, so a 31-cycle
  blanking passed as legal. Fixed in commit d3700c2.
* coverage and mutants could not run, because a run failed. The mutant check
  also found that the workload fails on the RTL as Yosys reads it (the
  interpolated gains differ after the first sequence), while it passes in the
  simulator and on the synthesized netlist. The ``rtl`` check, which reads the
  RTL the same way, listed 135 differing registers, among them the heat
  curve's. This is open and under diagnosis.
* gatesim: the synthesized netlist passed 9 of 10 runs (geometry as above).
  The final netlist simulates about ten times slower than the synthesized one
  (the registers run 11.5 s against 1.2 s), and its workload had no verdict
  after 20 minutes, so the other runs on it were not reached.
* record: runs/signoff.csv had no row yet.

Before and after the fixes of this pass:

================================ ============ =================================
item                             first pass   after
================================ ============ =================================
setup/shift/SS                   -4.678 ns    bounds start at registers (1e6fdda)
bench geometry                   fail         pass (d3700c2)
register file clock gates        271          4 (f60c61b)
bench runs, wall time in all     571 s        259 s
================================ ============ =================================
