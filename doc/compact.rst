Quire-IRC compact derivative
============================

The compact derivative, ``quire_irc-compact``, is the function of the ECO
revision (the base design with BLACK_EN at CTRL bit 3, the shipping function)
at the 1.0 GHz targets of release 1.0, laid out anew in a die of at most
26,926 um2, 80% of release 1.0's 224.208 x 150.120 um (33,658.1 um2). It is
released as 1.2. Its limits are release 1.0's with the die-area goal at most
26,926 um2 and the panel's frame rate (1.91 Gpixel/s) beside the throughput
(2.0 Gpixel/s) and latency (6 cycles) goals. Every other target stays:
pix_clk at 1.0 ns with 30 ps setup and 8 ps hold uncertainty and 5% OCV at
SS, TT and FF; scan shift at 100 MHz on both clocks; the port budgets and
constraints of the ECO revision; insertion delay at most 350 ps and skew
within 80 ps; SLVT on at most 28% of the cells; static IR drop within 3% per
rail; signals on M1 to M7 and power on M8 and M9; full scan in 16 chains;
the clock gating of the RTL; DRC with no class of error beyond a stock
block's, and LVS clean.

Release 1.0's picture shows bands along its west and east edges that hold few
cells, and its global route is light: 14.7% of the routing resource used in
all, 26.1% on M6, the busiest layer. The derivative takes that slack out of
the outline and puts the macros in a new arrangement, because the smaller
core is too low for release 1.0's two rows (section Macro placement).

Sources and build
-----------------

The derivative reads the ECO revision's sources, the base files with the
ECO patches applied to a copy by make, with no change of its own, and the
ECO revision's design description, testbench and model. ``make compact``
synthesizes them at 1.0 GHz with the ECO revision's constraints into
``build/compact``, lays them out into ``build/layout_compact`` and writes the
views into ``build/views_compact``, so that the folders of releases 1.0 and
1.1 are left alone. Synthesis is the project's, unchanged, and gives the ECO
revision's netlist again: 39,657 cells, 10,810 of them registers (rec-c1).

The layout takes four settings that release 1.0 leaves at their defaults:

* ``CORE_ROWS`` and ``CORE_SITES``, 480 rows of 3,643 sites (section
  Outline);
* ``MACRO_PLACEMENT_TCL``, ``flow/macros_compact.tcl``, with ``MACRO_COLUMN_GAPS``
  the channel west of each macro column (section Channels and halos); the
  flow's own name for a macro placement script is kept;
* ``PIN_PLACEMENT``, ``flow/pins_compact.tcl``, with ``PIN_ORDER`` the pin
  list of release 1.0 whose order it keeps (section Pin plan);
* ``FLOORPLAN_PLAN=compact``, the rules of this plan in the floorplan check,
  with the derivative's utilization target of 66.5%.

Every other layout setting is release 1.0's, among them the global placement
density of 0.60 and the dither unit's padding of 2 sites. The padding keeps
free sites beside the diffusion loop, where release 1.0 took its functional
ECO as a scripted stage, so that the derivative can take one the same way.
In comp-3 the loop closed with 96.1 ps to spare at SS, and the east band that
holds the dither unit is the least dense region of the core (section
Placement density). In rec-c1, laid out anew from the mended RTL, the loop is
the worst path at SS, from the dither unit's pass flag back to itself, with
32.5 ps to spare; what the padding costs or gains there was not measured.
The rows and sites stay settings of their own, as in release 1.1, because the
flow's die and core areas are coordinates, which would hide the rounding to
whole rows and sites. Release 1.0's macro script, pin script and floorplan rules
are the defaults and do not change, and releases 1.0 and 1.1 are rebuilt from
a clean checkout after these changes to show that their final DEFs keep
their MD5 sums.

Outline
-------

The outline comes from the ECO revision's synthesized netlist as the project
measures it (the Quire-IRC specification, section Outline): the
standard cells counted at the size of their scan twins, 6,857.4 um2, and the
13 macros, 10,094.7 um2, together 16,952.1 um2. The die keeps release 1.0's
margin of 2.16 um on each side, rows of 0.27 um and sites of 0.054 um.

A 1.5:1 die of 26,926 um2 is 133.98 um tall. 480 rows give a die 133.920 um
tall; at that height 26,926 um2 allows 201.06 um of width, so the core takes
the largest whole number of sites within it, 3,643 (196.722 um):

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Compact derivative
   * - Core
     - 540 rows of 4,072 sites, 219.888 x 145.800 um
     - 480 rows of 3,643 sites, 196.722 x 129.600 um
   * - Die
     - 224.208 x 150.120 um, 33,658.1 um2
     - 201.042 x 133.920 um, 26,923.5 um2 (80.0%)
   * - Die aspect
     - 1.4935
     - 1.5012
   * - Starting utilization
     - 52.76% (base netlist, 6,821.0 um2 at scan size, by release 1.0's
       floorplan log)
     - 66.49% (ECO netlist, 16,952.1 um2 in 25,495.2 um2)

Release 1.0 rounds its rows to 8n + 4, so that the north macros, mirrored,
stand flush with the core's north edge with their pins on the M4 tracks. The
nearest such outlines under the goal are 476 rows of 3,673 sites (aspect
1.526) and 484 rows of 3,613 sites (1.477), both more than 1% off 1.5:1. The
derivative takes 480 rows, and the north pairs stand 0.024 um (half an M4
pitch) below the core's north edge, where their mirrored pins are on track;
the floorplan check allows exactly that drop for this plan. The 484-row die is
the floorplan check's bad case for the aspect rule. The specification sizes
the core for 53%; the die-area goal cannot hold that, and the derivative's
check holds its utilization to 66.5% +- 1 instead, with release 1.0's 53% as
the bad case.

Macro placement
---------------

The core is 129.6 um tall. A 256 x 128 memory is 84 um tall and a 256 x 64
memory 42 um; stacked in one x range with their halos and release 1.0's
eight rows between them they need 132.16 um, so no 84 um memory can share an
x range with another pair, as it does in release 1.0, where 19.8 um of rows
were left between the rows. Two 42 um pairs can share one: 45.6 um of height
are left between them. The thirteen memories therefore stand in four columns
of back-to-back pairs, each pair's pins facing outward, west to east in the
order of the data flow:

.. list-table:: Macro columns, west to east (x of the west edge, um)
   :header-rows: 1

   * - Column
     - Memories
     - Place
     - Logic meant beside it
   * - heat, 18.360
     - raw heat pair against the north edge; shaped heat pair against the
       south edge; zone row and the two window memories upright between
       them, pins west
     - raw heat 89.736 to 131.736, shaped heat 2.160 to 44.160, zone
       memories at 54.0, 64.8 and 75.6
     - input, luma and zone statistics in the west channel; heat curve and
       map sequencing between and east of the pairs
   * - history, 69.876
     - history pair against the south edge
     - 2.160 to 86.160
     - map history and diffusion; the register file and its shadows above
       it, under the APB pins
   * - gain, 109.404
     - gain pair against the north edge
     - 89.736 to 131.736
     - gain interpolation under it and east of it
   * - residue, 148.932
     - residue pair against the south edge
     - 2.160 to 86.160
     - gain apply and the dither unit beside and above it, output in the
       east channel

Columns that meet one edge alternate, so that each 84 um pair has rows
above it and each 42 um pair rows below it, and the pins of neighbouring
pairs face rows of cells rather than each other: the history pair's east pins
face the rows under the gain pair, and the gain pair's west pins face the
rows above the history pair. The residue line buffer stands beside the
dither unit, and the output registers sit in the east channel at their pins.
The zone memories face the input and zone statistics in the west channel,
where the pixel inputs enter. The two window memories serve pass 5 of the map
sequencer only, and they face west as well, so that the three stand as one
upright stack with one pin edge; pass 5's window logic is then placed in the
west channel beside them (section Placement density), and in comp-3 no path
to or from them comes within 300 ps of failing at SS.

The zone memories are the only macros that do not stand on a core edge,
where the Quire-IRC specification, section Floorplan and clocking, puts every
macro flush with the north or south edge so that no short rows are left
beside them. Here the rows between them and beside them run on, west into the
west channel and east into the heat column's free rows, so none is short.
Their halos stay apart (0.8 um between a zone memory's halo and the next),
and the sign-off placement check finds every cell on a tapped row.

Every memory is found by its wrapper's instance name and master, as in
release 1.0's script; the columns, their edges and their order are data at
the top of the script.

Orientation follows release 1.0's rules: pairs against the north edge are
mirrored (MX west, R180 east) so that their control pins face south, toward
the logic; pairs on the south edge are R0 and MY; the zone memories are R0
with their pins west. Each pair keeps its two memories back to back with the
pins outward, so that their own read data leave on their own edge; their
shared address and write data cross the pair, on M6 (section Routing demand).

Placement density
-----------------

The placer is not bounded by region. Global placement spreads the cells to
the flow's target density of 0.60 over the free rows, which on this outline
are 13,551 um2 outside the macros and their halos, so the units spill from
the columns they were meant for into their neighbours. The table gives the
free area of each open region and the placed density in it, from comp-3's
placed DEF (cells at their placed size, taps left out) and its final DEF
(with the tree, repair and hold buffers).

.. list-table:: Open regions and their placed density, comp-3
   :header-rows: 1

   * - Region
     - Extent
     - Free (um2)
     - Placed
     - Final
     - Largest units placed there
   * - West channel
     - x 2.2 to 16.4, full height
     - 1,812
     - 50.6%
     - 54.5%
     - map sequencer, heat table, zone statistics
   * - Heat column, between the pairs
     - x 16.4 to 53.8, y 46.2 to 87.7
     - 990
     - 52.0%
     - 53.7%
     - map sequencer
   * - Heat column to history pair
     - x 53.8 to 67.9, y 2.2 to 88.2
     - 1,204
     - 52.6%
     - 55.8%
     - map sequencer, configuration shadows
   * - Above the history pair
     - x 53.8 to 107.4, y 88.2 to 131.8
     - 2,326
     - 57.5%
     - 60.0%
     - configuration shadows, register file
   * - Under the gain pair
     - x 105.3 to 146.9, y 2.2 to 87.7
     - 3,553
     - 52.6%
     - 55.6%
     - register file, configuration shadows, map sequencer
   * - Above the residue pair
     - x 144.8 to 198.9, y 88.2 to 131.8
     - 2,344
     - 53.1%
     - 56.0%
     - gain interpolation, gain apply, luma
   * - East channel
     - x 184.4 to 198.9, y 2.2 to 88.2
     - 1,238
     - 45.8%
     - 49.3%
     - dither, gain interpolation, output

The register file and its shadows, about 2,300 um2 at scan size, would fill
the rows above the history pair alone; the placer puts about half of them
under the gain pair. No 10 um bin of free rows holds more than 62% of cells
after placement or 74% after the final stage, the densest at the history
pair's east pin edge and beside the gain pair.

Channels and halos
------------------

Every memory keeps release 1.0's 2 um halo, which the taps respect. The
channels follow release 1.0's rules, which the floorplan check holds for
this plan too: a channel with pins on one side holds at least 14 um of rows
outside the halo (16 um from the core edge), one with pins on both sides
14 um between the halos (18 um).

.. list-table:: Channels, west to east, at the macros' edges
   :header-rows: 1

   * - Channel
     - Width (um)
     - Pins facing it
   * - core edge to the heat column
     - 16.200
     - heat pairs' and zone memories' west pins
   * - heat column to the history pair
     - 18.076
     - shaped heat pair's east pins and the history pair's west pins, both
       on the south edge
   * - history pair to the gain pair
     - 6.088
     - none face each other: the history pair's pins face the rows under
       the gain pair, the gain pair's the rows above the history pair
   * - gain pair to the residue pair
     - 6.088
     - none face each other, in the same way
   * - residue pair to the core edge
     - 16.510
     - residue pair's east pins; the pixel output pins

The rules leave at least 196.722 - 133.76 - 16 - 18 - 16 = 12.96 um for the
two channels where the pins do not face each other. With the three pin-facing
channels rounded up to whole sites and the columns on the site grid, 12.18 um
are left, split evenly.

Those two channels depart from the specification's rule that channels
between pairs are at least 14 um wide (section Floorplan and clocking). The
rule gives the rows in a channel their taps and the pin buffers room. Here the
memories on either side stand on opposite edges, their halos do not meet, and
the rows beside them run on into the rows under the gain pair and above the
history and residue pairs, so no row is short and no pin edge faces the
channel. The floorplan check holds the 14 um rule wherever pins face a
channel, and holds every two memories that do not stand back to back to
halos that do not meet; its bad case moves the gain pair 3 um west.

The APB window on the north edge, between the raw heat and the gain pairs, is
57.6 um wide.

Pin plan
--------

The pins keep release 1.0's edges and their order along each edge, which the
sign-off configuration holds as a frozen item (``pin_order``) against release
1.0's base layout. Their places are respaced along the shorter edges by
``flow/pins_compact.tcl`` from release 1.0's list (``flow/pins_release_1_0.tcl``):

* West (pixel inputs and pix_rst_n) and east (pixel outputs): pins closer
  than 1 um form a group. Each group keeps its spacing, and its first pin
  moves in proportion to the core height (129.6 / 145.8) and to the nearest
  M4 track, so that the lanes stay at the same share of the edge: pixel lane
  0 in the south, the syncs in the middle, lane 1 in the north.
* North (APB and irq): both groups keep their spacing and together are
  centred in the APB window, from 67.692 to 93.516 um, above the history
  pair, where the placer puts about half of the register file.
* South: pix_clk at the south-west corner (x = 2.172 um), the scan pins
  spread over the south edge outside the macros that stand on it, as release
  1.0's own pin script does, with scan_en between chains 7 and 8. This gives
  release 1.0's order again.

The script stops if the list does not hold every signal port, if two pins
come closer than 0.096 um or if a group leaves its edge. Scaling only the
first pin of each group can bring two groups together, when the gap between
them is less than about an eighth of the first group's length plus 0.1 um; in
release 1.0's list the tightest case, the sub-groups of pixel lane 0 on the
west edge, keeps 0.97 um, and no pin comes closer than 0.096 um.

Power grid and bumps
--------------------

The grid is release 1.0's: rails on M1 and M2, M5 and M6 straps at 5.4 um,
short M7 straps, and the M8 and M9 mesh of 1.8 um straps at 10 um per rail
with the supply pins on M9; the memories get M5 straps at 2.16 um across their
M4 supply stripes. Its script places by the core, so it needs no change.

The assumed flip-chip array (Quire-IRC specification, section Power grid)
keeps its 50 um pitch per rail and its rows at y = 25, 75 and 125 um, with
16 um pads, clipped to the smaller die: VDD bumps at x = 14.16, 64.16, 114.16
and 164.16 um, VSS bumps at 39.16, 89.16, 139.16 and 189.16 um, 12 of each
rail (release 1.0 has 15 VDD and 12 VSS). The pads of the north row reach
133 um, within the 133.92 um die, but the straps end at the core's north
edge (131.76 um), so the north row feeds four points on each of its two
straps, not five. ``scripts/bump_sources.py --die-width 201.042 --core-top
131.76`` prints the list in the sign-off configuration.

The array is kept, not derived anew, because it is the package's: each
rail's bumps on a 50 um pitch, each pad centred on a strap of the other rail.
Over a 201 um die any phase of such an array leaves a band of about 38 um
beyond the last column of one rail, so only a finer pitch or a staggered
array would shorten it, and both change the package's rule.

Release 1.0's sign-off analysis read 10.0 mV on VDD (1.43% of 0.7 V) and
7.1 mV on VSS (1.01%) at 35.5 mW, with the pads modelled, and 13.5 mV and
8.0 mV from one point a bump. Its worst VDD point was at the window memory in
the south row. The derivative draws the same power from a core 79.5% as
large, so the mean current density rises by 1.25 and each VDD bump carries
about 1.25 times release 1.0's current (15 VDD bumps become 12). The worst
VDD point moves to the east band beyond the last VDD column (x = 164.16 um),
34.7 um wide, over the residue pair's east memory (4.3 mA), the dither unit
and the output. By the specification's mesh formula with a feed radius of
about 35 um in place of 28, the M8 and M9 share of the drop about doubles,
and the shares below scale with the current density. Calibrated with release
1.0's ratio of measured to estimated drop, that gives about 14 mV (2.0%) on
VDD with the pads and about 20 mV (2.9%) from one point a bump, against
21 mV. On VSS, release 1.0 already had a band of 35 um beyond its last column
(x = 189.16 um) over the same east logic and read 7.1 mV there; at 1.25 times
the density the derivative's VSS is about 9 mV (1.3%), its west band
(37 um to the first VSS column at 39.16 um) holding the lighter input logic.
The sign-off power and IR checks measure both rails on the workload with the
pads modelled. In the record run rec-c1 they read 35.6 mW, 1.26% (8.84 mV)
on VDD and 1.17% (8.16 mV) on VSS, both worst at the zone row memory between
the heat pairs (about 25.7, 57 um), halfway between the bump
rows at 25 and 75 um, and not in the east band: the estimate placed the
worst point wrongly and was high by about 0.7% on VDD.

Clock entry and insertion
-------------------------

pix_clk enters at the south-west corner, as in release 1.0, next to the pixel
PLL. The tree builder keeps its settings (LVT buffers, a 30 ps skew bound,
one gate at each SRAM's clock pin). The farthest sinks, the gain
interpolation and dither registers in the north-east, are about 195 + 130 =
325 um from the pin (Manhattan), against about 365 um in release 1.0, so the
tree is expected no deeper than release 1.0's (an estimate by distance),
whose insertion was 304.2 ps at SS with derates in the ECO layout (limit
350 ps) with 30.9 ps of skew (limit 80 ps). pclk enters at the north edge in the APB window, above the
register file it clocks.

Routing demand
--------------

Release 1.0's global route (of the base layout, which the ECO revision's
layout keeps) used 573,508 of 3,906,993 tracks' resource (14.7%) with
421,457 um of wire: M2 10.8%, M3 15.9%, M4 21.8%, M5 7.7%, M6 26.1%, M7
8.5%, no overflow; two earlier full passes at the
same 53% (5334db3 and 9ee6e21) left 4 and 6 tracks of overflow that detailed
routing resolved. The memories block M1 to M4, so the
derivative's resource on M2 to M4 is that of its free area, 15,400 against
21,965 um2 (0.701 of release 1.0's), and on M5 to M7 that of its core
(0.795). Its wires between neighbouring cells shorten with the outline, but
the macros take 39.6% of the core against 31.5% and the wires around them
detour, so the demand is taken as release 1.0's: 15.4% on M2, 22.7% on M3,
31.1% on M4, 9.7% on M5, 32.9% on M6 and 10.6% on M7, about 20% in all, with
no layer above 40%.

Congestion will be worst on M6 over the 84 um pairs and at their pin edges.
The memories block M1 to M4, M5 over them carries the memories' own straps at
2.16 um, so every east-west wire across a pair crosses on M6 and comes down
to the pins at the pair's edges. The shared address and write data of a pair
cross it, and so do the far memory's read data where its logic lies on the
near side: for the history pair, whose logic lies west and north of it, that
is up to 267 nets of its east memory. A cut over the middle of the history
pair crosses 84 um of M6, about 1,130 tracks after the M6 straps and 850
after the layer adjustment, and about 450 nets (those 267, the two pixel
lanes and the register file's outputs toward the east), a little over half,
most of them coming down within a few um of the east pin edge. The plan does
three things about it: no 84 um pair shares its x range with another memory,
so every column has rows above or below it where crossings can come down;
the pins of neighbouring columns face rows, not each other (section
Channels and halos); and the width left over goes to the pin-facing
channels' minimum first. None of these acts at the pin edge itself, and
comp-3's one remaining track of global-route overflow lies there (section
Trials). A partial blockage along that edge, which would keep the hold
buffers of the write data off it, was not tried. Global routing keeps
release 1.0's layer adjustment (0.25), and each floorplan is judged on its
placement and global route: the congestion report, the worst paths and the
layout picture.

Timing budget
-------------

The budget is release 1.0's (the Quire-IRC 1.2 GHz grade, section Timing
budget, at 1.0 GHz): 1,000 ps less 30 ps of uncertainty, about 70 ps of flop
overhead, the 30 ps skew bound and about 10 ps of derate below the common
point leave 860 ps for logic and wires at SS. Port budgets count from the
mean clock arrival and do not change.

The placer puts the pixel pipeline's units beside each other, so the paths
that come nearest to the budget are short, and the long wires lie on paths
with slack to spare. The worst path between each two units after comp-3's
final stage, timed by the layout tool after extraction at SS, among the paths
within 300 ps of failing:

.. list-table:: Worst paths by unit, comp-3 (estimates of the layout tool)
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
     - Start to end (um)
   * - gain interpolation
     - gain apply
     - +38.6
     - 3.7
   * - input registers
     - luma
     - +45.0
     - 7.7
   * - output registers
     - pixel output pins
     - +54.7
     - 9.1
   * - configuration shadow (cfg_comp_en)
     - gain apply
     - +57.7
     - 14.1
   * - dither loop
     - dither loop
     - +96.1
     - 2.4
   * - luma
     - zone statistics
     - +141.4
     - 74.7
   * - pixel reset pipe
     - output registers
     - +263.1
     - 197.6

The input registers are placed beside the luma unit in the middle of the die,
about 100 um from their pins, and the pixel inputs spend that wire inside
their port budget: no input path comes within 300 ps of failing. The output
registers sit at their pins.

Trials
------

Three floorplans were judged at placement and global route and laid out to
GDS, each in about three minutes; the runs are recorded as comp-1 to comp-3
in the project's run notes. The slacks are the layout tool's after
extraction and the insertion the tree builder's, both estimates.

1. comp-1, 484 rows of 3,613 sites (8n + 4 rows, aspect 1.477) with channels of 16,
   14, 6 and 6 um: no global-route overflow, setup +20.2 ps at SS and hold
   +10.0 ps at FF after routing, 0 router violations. Rejected for the
   aspect, which is 1.5% off 1.5:1.
2. comp-2, 480 rows of 3,643 sites with the same channels: no overflow, +31.6 ps
   and +9.1 ps after the final stage, 0 violations. The 14 um channel between
   the shaped heat and the history pairs, which both face it with pins,
   breaks the 18 um rule.
3. comp-3, 480 rows of 3,643 sites with channels of 16.2, 18.1, 6.1 and
   6.1 um (this plan): +38.6 ps and +9.1 ps after the final stage (layout tool's
   extraction), 0 violations, insertion 257.9 to 285.2 ps by the tree
   builder's estimate. Global routing used 21.6% in all, 37.3% on M6 and
   30.4% on M4, with 458,381 um of wire. Its first pass left 2 tracks of
   overflow on M6, and the incremental pass after the last repair 1 track on
   one gcell edge at x = 102.6 um, y = 71.8 um: the east pin edge of the
   history pair, where its shared write data come down to the pins, as
   section Routing demand foresaw. Detailed routing resolved it.

The demand came out as estimated on M2 to M4 (30.4% on M4 against 31.1%)
and higher on M6 (37.3% against 32.9%): the wire is 8.8% longer than release
1.0's, not the same, because the register file's outputs and the pixel
inputs cross the macro columns. No layer passed 40%.

Checks and deliverables
-----------------------

``make compact-signoff`` builds the base layout, in release 1.0's outline and
pins, whose pin order the derivative keeps, and the derivative to GDS and
views from one checkout, proves the derivative's routed netlist equal to the
ECO revision's RTL with the equivalence checker, runs the sign-off command on
``signoff/quire_irc_compact.toml`` with every core, and then the project's own
checks on the derivative's layout: the floorplan and scan rules of this plan
(outline, utilization 66.5% +- 1, aspect 1.5 +- 1%, flush rows with the
0.024 um drop, orientations, channels, halos kept apart, APB window, pin sides, routing
layers, 16 chains of at most 800 flops, coverage, clocks and stitching),
pix_clk insertion at most 350 ps and skew within 80 ps, scan shift through
every chain, no unknown control output after reset, and SLVT on at most 28%
of the cells. Each has its bad case, and the floorplan rules of this plan
have four more: the 484-row die fails the aspect, release 1.0's 53% target
fails the utilization, a zone memory turned to face east fails its
orientation, and the gain pair moved 3 um west fails the rule that memories
not standing back to back keep their halos apart.

The sign-off configuration names the ECO revision's design description, so
the bench, coverage, mutants and gate-level runs are the ECO revision's on
this netlist. The throughput, frame rate and latency goals are the bench's
figures from its workload run (pairs per cycle, the frame time at the
specification's blanking, pixel in to pixel out), and the gate-level check
runs the same workload on the derivative's routed netlist. The configuration
carries the ECO revision's fault (black taken from the scaled value, which
only test=black_level sees). The views are written as
release 1.0's are: GDS, LEF, the netlist, SPEF, the constraints, and Liberty
at the slow, typical and fast corners, each corner in a session of its own.
CI runs the derivative's synthesis and placement, its floorplan and scan
rules with their bad cases, the proof of its placed netlist against the RTL,
the early sign-off check on its placed layout, and the sign-off command's
lock and design checks on its configuration, at a lower priority than the
function checks; on four jobs this lane took about three minutes.
