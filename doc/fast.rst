Quire-IRC 1.2 GHz grade
=======================

The 1.2 GHz grade is the function of the ECO revision (the base design with
the black-level enable) implemented again from synthesis with a pixel clock of
833 ps at SS. At two pixels per cycle it carries 2.4 Gpixel/s. A 200 Hz refresh
of the 5120 x 2160 panel with the blanking of the Quire-IRC specification
needs 1.91 x 200 / 165 = 2.32 Gpixel/s, which release 1.0 at 1.0 GHz cannot
give. The grade keeps the outline, the pin sides and the pin order of release
1.0, so that it drops into the same place on the chip. Its limits differ from
release 1.0's only in the pixel period, the crossing bound (one pixel period,
833 ps), the throughput goal and the SRAM powers for the IR analysis, which
scale from the specification's 1 GHz figures to 0.72, 2.4 and 3.6 mW.

Sources and build
-----------------

The grade reads the ECO revision's sources, the base files with the ECO
patches applied to a copy by make, and no change of its own. The testbench is
the ECO revision's with the windows that plan its sequences counted in pixel
periods (section Checks and deliverables), and every run takes
``+period_ns=0.833``. The grade is
built by ``make fast`` into ``build/fast``, ``build/layout_fast`` and
``build/views_fast``, so release 1.0's folders are left alone. Its
constraints are release 1.0's with the pixel period and the crossing bounds
at 833 ps. Scan shift stays at 100 MHz, and the grade's shift constraints
differ from release 1.0's only in the crossing bounds, which the grade's
limits hold to one pixel period in every mode.

Three settings were added to the layout for the grade, and one existing
setting changes. The new ones are empty by default, and release 1.0 is then
built exactly as before. ``CORE_ROWS`` and ``CORE_SITES`` give the core in rows and sites, where the
base sizes it from the netlist at 53% utilization. The grade sets 540 rows of
4,072 sites, the core of release 1.0, so the die is 224.208 x 150.120 um
(33,657.9 um2) with the same margins, and the macro script, which places from
the outline, gives the same macro sites. ``PIN_PLACEMENT`` names a list of
pin places. Release 1.0 places its pins by interface and then by the
connectivity of its netlist, so the grade's netlist would move them. The grade
therefore takes release 1.0's signal pins from a list that ``make pin-list``
writes from release 1.0's floorplan (``flow/pins_release_1_0.tcl``). The
supply pins come with the grid, which is unchanged. ``DITHER_PADDING`` keeps
its default of 2 for release 1.0 and is 0 in the grade. Release 1.0 padded the
dither unit to leave free sites for the ECO, and the grade's netlist already
holds it.

One step was added for every build. The last repair before detailed routing
can split a late net's loads onto its driver, and in the grade it left two
reset synchronizer flops directly on ``pix_rst_n``. Loads of an input port
other than buffers and inverters now get a port buffer after that repair.
Release 1.0 has no such load, so its layout does not change.

That release 1.0 still builds to its databases is shown, after these changes,
by rebuilding both of its layouts from a clean checkout and comparing the MD5
sums of their final DEFs with release 1.0's. The sign-off configuration of the
grade keeps release 1.0's outline, pins and pin order as frozen items, against
the base layout of release 1.0 that ``make fast-signoff`` builds beside the
grade from the same checkout. The frozen check compares only these items, not
the cells or the tree.

Timing budget
-------------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV on cells and nets and
30 ps of setup uncertainty, and the SRAM arcs carry 10%, because their
Liberty has a typical view only. A register-to-register path in the pixel
domain then has the following budget.

.. list-table:: Register-to-register budget at SS
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 1.0 GHz (ps)
     - 1.2 GHz (ps)
   * - Period
     - 1,000
     - 833
   * - Setup uncertainty
     - 30
     - 30
   * - Clock to output and setup of the flops, about
     - 70
     - 70
   * - Skew bound of the tree builder (the specification allows 80)
     - 30
     - 30
   * - Derates on the branches below the common point (5% late on the
       launch side and 5% early on the capture side, of about 100 ps each)
     - 10
     - 10
   * - Left for logic and wires, derated
     - 860
     - 693

The cut is 167 ps, about a fifth of the logic budget, and it falls on every
endpoint alike. Common path pessimism is removed, so only the branches below
the point where launch and capture part count. Hold does not depend on the
period. It is checked at FF with 8 ps of uncertainty, and the layout repairs
it with a margin of 10 ps in the functional and the shift mode alike, each
with its own constraints. The scan chains are stitched one clock to a chain,
so no chain crosses from pclk to pix_clk in shift.

Port budgets count from the mean clock arrival at the registers. The
constraints give each port delay against the mean latency of its clock (the
sign-off command's ``at_mean_arrival``), so the insertion delay cancels and
only the period changes the budgets. A pixel input has 833 - 400 - 30 = 403 ps
for the wire and buffers from its pin to the first register, less that
register's setup. A pixel output has 833 - 500 - 30 = 303 ps for clock to
output, the wire to its pin and the difference between its register's clock
arrival and the mean. The input and output registers sit at their pins. The
APB ports keep their 4.5 ns budgets on a 10 ns clock.

The SRAMs give read data 240 ps after the clock with the derate and need
50 ps of setup, which leaves about 510 ps after a read and about 700 ps before
a write. These figures rest on a typical view with a 10% derate and are
estimates. The SRAMs' minimum period and pulse width at 833 ps are checked by
the sign-off slack check with the other pulse widths.

The pixel clock insertion delay stays at most 350 ps and the skew at most
80 ps, counted at every sink of the tree, the SRAM clock gates and the other
clock gates among them. Neither limit depends on the period. The tree keeps
its settings, LVT buffers and LVT clock gates with a skew bound of 30 ps, and
the project's clock script measures insertion, skew and clock slew on the
routed grade at SS.

Crossings keep their structure. Each is bounded by its own maximum delay of
one pixel period (833 ps) that ignores clock latency, with its hold check left
out, and there are no clock groups and no other false paths. The programming
registers are held while the acknowledge is high, and the pixel shadows load
through clock gates enabled from the acknowledge after its two-flop
synchronizer, so data that settle within one pixel period are stable before
the first enabled edge. The APB clock is now 12 pixel periods, not 10,
which only lengthens the handshake. The shift mode has its own constraints
with the same bound. Reset recovery and removal are timed at the six reset
synchronizer flops, the only flops with an asynchronous clear. The minimum
reset length of 32 pclk cycles does not change, and the longest reset path
becomes 4 pclk + 3 pix_clk cycles, 42.5 ns.

Power and IR drop scale with the clock. Release 1.0's sign-off measured
35.5 mW on the workload and a worst static drop of 1.43% of 0.63 V on one
rail, against 3%. The SRAM powers for the grade are 1.2 times the
specification's, and the dynamic power of the cells rises with the clock. The
grade is expected near 42 mW and below 2% on each rail, on the same grid and
the same assumed bump array. The sign-off power and IR checks measure both on
the grade's workload at 833 ps.

Measurement
-----------

The grade was first synthesized and placed with the flow of release 1.0, in
release 1.0's outline, and then taken through the tree and routing. Synthesis
at 833 ps gives 40,218 cells, 10,738 of them flops, with 6.2% SLVT (2,476
cells). By its own layout estimate it misses the clock by 1 ps, and its worst
path is a pixel output. The runs, in the order they were made:

.. list-table:: Measurement runs at 833 ps (SS setup and FF hold by the layout tool, after extraction)
   :header-rows: 1
   :widths: 16 44 13 13 14

   * - Run
     - Netlist and flow
     - Placed (ps)
     - Setup (ps)
     - Hold (ps)
   * - fast-m1
     - grade netlist, release 1.0's flow in the outline
     - -18.7
     - +19.2
     - +8.9
   * - fast-m2
     - release 1.0's base netlist, by a make error, grade settings
     - -119.6
     - +23.3
     - +8.2
   * - fast-m3
     - grade netlist, grade settings, pins by interface
     - -25.7
     - +13.0
     - +9.4
   * - fast-1
     - grade netlist, listed pins and the port buffer step
     - +4.3
     - +23.3
     - +8.6

Placed slack is with ideal clocks and placement parasitics, and it varies by
tens of picoseconds between placements that the repair after the tree then
brings to the same result. In fast-m2 the worst placed path ran 134 um from a
configuration shadow (``cfg_comp_en``) to the gain products. Every run closed
after the repair. The sign-off timing of fast-m2 read 32.9 ps of setup slack
and 8.3 ps of hold slack, and release 1.0's sign-off read 43.5 ps where the
layout tool read 37.6 ps, so the sign-off timing has so far been a few
picoseconds kinder than the layout tool's. The sign-off figures decide, and a
miss there is taken back to the layout stage that owns the path.

fast-m3 failed two sign-off items that the grade then fixed. Its pins moved
(186 pins and 147 pin orders changed against release 1.0), because the pins
are placed by connectivity, hence the listed pins. Two flops were left on
``pix_rst_n`` without a port buffer, hence the port buffer step. fast-m2 showed
that the shift constraints need the grade's crossing bound as well.

.. list-table:: Worst placed path by unit in fast-1, ideal clocks
   :header-rows: 1
   :widths: 22 12 10 56

   * - Unit
     - Slack (ps)
     - Gates
     - Start and end
   * - ``u_map_seq``
     - 4.3
     - 17
     - directional scan, ``decayed_high`` to ``decayed``
   * - ``u_gain_apply``
     - 7.3
     - 17
     - ``cfg_comp_en`` to ``middle_product0``
   * - ``u_gain_interp``
     - 13.8
     - 16
     - ``fill_weight`` to ``lane_data``
   * - top
     - 22.7
     - 1
     - ``vout_pix1`` register to its port
   * - ``u_heat_lut``
     - 23.7
     - 18
     - ``zone_sum`` to ``scaled``
   * - ``u_dither``
     - 25.5
     - 25
     - the diffusion loop, ``loop_pass`` to itself
   * - ``u_luma``
     - 25.9
     - 12
     - ``in_pix0`` to ``red_term``

Units that the table leaves out had no placed path within 50 ps of failing,
the diffusion filter's products among them. The paths that release 1.0's
sign-off report put nearest to failing do not lead here, because synthesis at
833 ps maps them to faster structures and to LVT and SLVT cells. The estimate
of about -123 ps for release 1.0's netlist at the new period therefore does
not apply to the grade's netlist, and fast-m2 shows that even that netlist
closes after repair.

Threshold voltages
------------------

Release 1.0's ECO layout is 65% RVT (30,459 of 46,714 standard cells), 32% LVT
and 3% SLVT. Standard cells here are all placed instances but taps, fillers,
decaps and the SRAMs, which is also how the project's SLVT check counts them.
Synthesis maps to LVT and SLVT alone. The RVT cells appear in timing-driven
global placement, whose repair of the netlist is kept: release 1.0's base
layout held 4,638 RVT instances after the floorplan (the taps and the clock
gates) and 31,233 after global placement, and the placement log reports the
kept repair (``Timing-driven: repair_design delta area``). A placement of the
grade with timing-driven mode off left the RVT count at the floorplan's 4,638.
The repair picks among cells of the same size without regard to leakage, so
RVT is not by itself a sign of slack. In fast-1, though, the 52 endpoints
within 30 ps of failing have 232 RVT cell pins of 2,016 on their worst paths
(12%), against 62% RVT in the whole layout, so the repair after the tree has
already moved most critical cells to LVT and SLVT. The remaining RVT cells are
a reserve that the Vt repair can draw on. The flow needs no change for it.

fast-1 ends with 5.4% SLVT (2,547 of 47,195 standard cells) and the
measurement runs with 4.9% to 8.2%, against the bar of 28% on the same count.
SLVT sits on the arithmetic paths that the table above lists. If the sign-off
timing finds a miss, the order of remedies is the layout first
(timing-driven placement, region placement of a unit within the same outline,
Vt and size repair within the SLVT bar, the tree) and the RTL last.

RTL
---

No change to the RTL is planned, because the measurement runs close with the
ECO revision's RTL. The grade has no multicycle path. An RTL change, if one is
needed, will be a patch over the ECO revision's sources, applied to a copy by
make, that adds no cycle on the pixel path, keeps the diffusion recursion in
one cycle, and is proved cycle-exact against the ECO revision's RTL with the
equivalence checker.

Checks and deliverables
-----------------------

``make fast-signoff`` builds the base layout, in release 1.0's outline and
pins, and the grade from one checkout, proves the grade's routed netlist equal
to the ECO revision's RTL with the equivalence checker, runs the sign-off
command on the grade with every core, and then the project's own checks on the
grade's layout with the limits of the specification: pix_clk insertion at most
350 ps, skew within 80 ps, SLVT on at most 28% of the standard cells, scan
shift through every chain, and no unknown control output after reset. Each own
check and the netlist proof are run once on a bad input as well. ``make
signoff`` for release 1.0 now proves the routed base netlist too.

The grade's testbench is the ECO revision's with one patch,
``tests/fast_bench_scaled.patch``, which make applies to a copy exactly,
without offset or fuzz (``make fast-bench-source``, into ``build/fast/bench``).
The grade's design description names that copy and the ECO revision's
reference model, so that every bench, gate-level, coverage and mutant run of
the grade uses it. As written, the testbench assumes a 1.0 ns pixel period in
four places that plan its sequences, and two of its twelve runs stop at
0.833 ns: test=reset_handshake on a negative delay, and test=black_frames on
windows fixed in ns. The patch changes exactly these four:

.. list-table::
   :header-rows: 1

   * - Place
     - As written
     - In the grade's copy
     - Why
   * - frame start planned as a clean copy: guard after a pixel release
     - 600 ns
     - 600 pixel periods
     - the pixel side's frames come 1.2 times sooner at 0.833 ns, so a window
       in ns lets a frame start fall inside it
   * - copy guard after a clean frame start
     - 400 ns
     - 400 pixel periods
     - the same
   * - APB reset of test=reset_handshake at j = -6
     - (200 + phase) periods less 200 ns after the frame start's plan
     - (200 + phase) periods less 200 periods
     - below 1.0 ns the delay goes negative and the simulator stops
   * - idle after an APB reset in test=black_frames
     - 500 pixel cycles
     - ceil(500 ns / period) pixel cycles
     - the idle must cover the 500 ns guard after the APB release at any
       period

At 1.0 ns each change gives the original value, so the copy runs the ECO
revision's sequences unchanged there. No check, output comparison, model
comparison or APB timing changes; at phase 0 the j = -6 reset has a zero
delay in the original testbench at 1.0 ns too, so the patch adds no new
corner. The patch is part of the project's locked inputs beside the testbench
and the ECO revision's testbench patch.

The grade's configuration has a fault of its own beside the ECO revision's:
``tests/cases/shadow_gate_no_reset.patch`` stops forcing the control shadows'
clock gate on in reset, so that a pixel reset leaves BLACK_EN and the rest of
CTRL's shadows as they were. Only test=black_frames, one of the two runs that
the patch makes possible at 0.833 ns, shows it (on pixels of the partial frame
after a reset), and the sign-off command's fault check requires that run to
fail on it.

The grade's views are written as release 1.0's are, into ``build/views_fast``:
GDS, LEF, the netlist, SPEF, the constraints, and Liberty at the slow, typical
and fast corners, each corner in a session of its own. The Quire-IRC
integration notes give the grade's clock, power and IR figures. CI runs the
grade's synthesis, placement, floorplan and scan rules, the early sign-off
check on its placed layout, and the sign-off command's lock, design and bench
checks on the grade at every landing.
