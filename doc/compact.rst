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
revision's netlist again: 39,826 cells, 10,738 of them registers.

The layout takes four settings that release 1.0 leaves at their defaults:

* ``CORE_ROWS`` and ``CORE_SITES``, 480 rows of 3,643 sites (section
  Outline);
* ``MACRO_SCRIPT``, ``flow/macros_compact.tcl``, with ``MACRO_COLUMN_GAPS``
  the channel west of each macro column (section Channels and halos);
* ``PIN_PLACEMENT``, ``flow/pins_compact.tcl``, with ``PIN_ORDER`` the pin
  list of release 1.0 whose order it keeps (section Pin plan);
* ``FLOORPLAN_PLAN=compact``, the rules of this plan in the floorplan check,
  with the derivative's utilization target of 66.5%.

Every other layout setting is release 1.0's, the dither unit's padding of 2
sites included. Release 1.0's macro script, pin script and floorplan rules
are the defaults and do not change, and releases 1.0 and 1.1 are rebuilt from
a clean checkout after these changes to show that their final DEFs keep
their MD5 sums.

Outline
-------

The outline comes from the ECO revision's synthesized netlist as the project
measures it (the Quire-IRC implementation plan, section Outline): the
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
     - 52.76% (base netlist)
     - 66.49% (ECO netlist, 16,952.1 um2 in 25,495.2 um2)

Release 1.0 rounds its rows to 8n + 4, so that the north macros, mirrored,
stand flush with the core's north edge with their pins on the M4 tracks. The
nearest such outlines under the goal are 476 rows of 3,673 sites (aspect
1.526) and 484 rows of 3,613 sites (1.477), both more than 1% off 1.5:1. The
derivative takes 480 rows, and the north pairs stand 0.024 um (half an M4
pitch) below the core's north edge, where their mirrored pins are on track;
the floorplan check allows exactly that drop for this plan. The 484-row die is
the floorplan check's bad case for the aspect rule.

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
     - Logic beside it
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
where the pixel inputs enter. Every memory is found by its wrapper's
instance name and master, as in release 1.0's script; the columns, their
edges and their order are data at the top of the script.

Orientation follows release 1.0's rules: pairs against the north edge are
mirrored (MX west, R180 east) so that their control pins face south, toward
the logic; pairs on the south edge are R0 and MY; the zone memories are R0
with their pins west. Each pair keeps its two memories back to back with the
pins outward, so that their own read data leave on their own edge; their
shared address and write data cross the pair, on M6 (section Routing demand).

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

The width left after the four columns (133.76 um) and the three channels
that pins face (50.8 um at least) is 12.2 um. It is split evenly between the
two channels where the pins do not face each other. The APB window on the
north edge, between the raw heat and the gain pairs, is 57.6 um wide.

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
  pair, where the register file lies.
* South: pix_clk at the south-west corner (x = 2.172 um), the scan pins
  spread over the south edge outside the macros that stand on it, as release
  1.0's own pin script does, with scan_en between chains 7 and 8. This gives
  release 1.0's order again.

The script stops if the list does not hold every signal port, if two pins
come closer than 0.096 um or if a group leaves its edge.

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

Release 1.0 measured a worst static drop of 1.43% of 0.63 V on VDD at 35.5 mW.
The derivative draws the same power, the same function at the same clock,
from 12 VDD bumps instead of 15, so each bump carries about 1.25 times the
current, and the east band beyond the last VDD column (164.16 um) is 37 um
wide, where release 1.0's widest was 25 um; that band holds the dither unit
and the output. The estimate is 1.25 x 1.43%, about 1.8% on VDD, with the
worst point in the east band, against 3%. The sign-off power and IR checks
measure both on the workload.

Clock entry and insertion
-------------------------

pix_clk enters at the south-west corner, as in release 1.0, next to the pixel
PLL. The tree builder keeps its settings (LVT buffers, a 30 ps skew bound,
one gate at each SRAM's clock pin). The farthest sinks, the gain
interpolation and dither registers in the north-east, are about 195 + 130 =
325 um from the pin (Manhattan), against about 365 um in release 1.0, so the
tree is expected no deeper than release 1.0's, whose insertion was 304.2 ps
at SS with derates in the ECO layout (limit 350 ps) with 30.9 ps of skew
(limit 80 ps). pclk enters at the north edge in the APB window, above the
register file it clocks.

Routing demand
--------------

Release 1.0's global route (of the base layout, which the ECO revision's
layout keeps) used 573,508 of 3,906,993 tracks' resource (14.7%) with
421,457 um of wire: M2 10.8%, M3 15.9%, M4
21.8%, M5 7.7%, M6 26.1%, M7 8.5%, no overflow; two earlier full passes at the
same 53% (5334db3 and 9ee6e21) left 4 and 6 tracks of overflow that detailed
routing resolved. The derivative's resource is that of its core, 79.5% of
release 1.0's. Its wires between neighbouring cells shorten with the
outline, but the macros take a larger share of the core and the wires
around them detour, so the demand is taken as release 1.0's: 14.7% / 0.795
= 18.5% in all, about 33% on M6 and 27% on M4, with no layer above 40%.

Congestion will be worst on M6 over the 84 um pairs and at their pin edges.
The memories block M1 to M4, M5 over them carries the memories' own straps at
2.16 um, so every east-west wire across a pair, the pair's shared address and
write data among them, crosses on M6, and it comes down to the pins at the
pair's edges between the rows that already hold the read data. The plan does
four things about it: no 84 um pair shares its x range with another memory,
so every column has rows above or below it where crossings can come down;
the pins of neighbouring columns face rows, not each other (section
Channels and halos); the two channels between the history, gain and residue
columns, which no pins face, take the width left over rather than the
pin-facing ones; and global routing keeps release 1.0's layer adjustment
(0.25) and stops before detailed routing if setup misses by more than 30 ps.
Each floorplan is judged on its placement and global route: the congestion
report, the worst paths and the layout picture.

Timing budget
-------------

The budget is release 1.0's (the Quire-IRC implementation plan, section
Timing budget): 1,000 ps less 30 ps of uncertainty, about 70 ps of flop
overhead, the 30 ps skew bound and about 10 ps of derate below the common
point leave 860 ps for logic and wires at SS. Port budgets count from the
mean clock arrival and do not change. The smaller outline shortens the wires
between units; the longest ones are the pixel lanes from the west inputs to
the gain apply and dither units in the east, about 130 um, which release 1.0
also had (about 150 um).

Trials at placement and global route
------------------------------------

Three floorplans were laid out to GDS, each in about three minutes; the
runs are recorded in the project's run notes.

1. 484 rows of 3,613 sites (8n + 4 rows, aspect 1.477) with channels of 16,
   14, 6 and 6 um: no global-route overflow, setup +20.2 ps at SS and hold
   +10.0 ps at FF after routing, 0 router violations. Rejected for the
   aspect, which is 1.5% off 1.5:1.
2. 480 rows of 3,643 sites with the same channels: no overflow, +31.6 ps
   and +9.1 ps after the final stage, 0 violations. The 14 um channel between
   the shaped heat and the history pairs, which both face it with pins,
   breaks the 18 um rule.
3. 480 rows of 3,643 sites with channels of 16.2, 18.1, 6.1 and 6.1 um (this
   plan): +38.6 ps and +9.1 ps after the final stage (layout tool's
   extraction), 0 violations, insertion 257.9 to 285.2 ps by the tree
   builder's estimate. Global routing used 21.6% in all, 37.3% on M6 and
   30.4% on M4, with 458,381 um of wire. Its first pass left 2 tracks of
   overflow on M6, and the incremental pass after the last repair 1 track on
   one gcell edge at x = 102.6 um, y = 71.8 um: the east pin edge of the
   history pair, where its shared write data come down to the pins, as
   section Routing demand foresaw. Detailed routing resolved it.

The demand came out higher than estimated (21.6% rather than 18.5%): the
wire is 8.8% longer than release 1.0's, not the same, because the pixel
lanes and the register file's outputs cross the macro columns. No layer
passed 40%.

Checks and deliverables
-----------------------

``make compact-signoff`` builds release 1.0's base layout, whose pin order
the derivative keeps, and the derivative to GDS and views from one checkout,
proves the derivative's routed netlist equal to the ECO revision's RTL with
the equivalence checker, runs the sign-off command on
``signoff/quire_irc_compact.toml`` with every core, and then the project's own
checks on the derivative's layout: the floorplan and scan rules of this plan
(outline, utilization 66.5% +- 1, aspect 1.5 +- 1%, flush rows with the
0.024 um drop, orientations, channels, halos, APB window, pin sides, routing
layers, 16 chains of at most 800 flops, coverage, clocks and stitching),
pix_clk insertion at most 350 ps and skew within 80 ps, scan shift through
every chain, no unknown control output after reset, and SLVT on at most 28%
of the cells. Each has its bad case, and the floorplan rules of this plan
have three more: the 484-row die fails the aspect, release 1.0's 53% target
fails the utilization, and a zone memory turned to face east fails its
orientation.

The sign-off configuration names the ECO revision's design description, so
the bench, coverage, mutants and gate-level runs are the ECO revision's on
this netlist, and carries the ECO revision's fault (black taken from the
scaled value, which only test=black_level sees). The views are written as
release 1.0's are: GDS, LEF, the netlist, SPEF, the constraints, and Liberty
at the slow, typical and fast corners, each corner in a session of its own.
CI runs the derivative's synthesis and placement, its floorplan and scan
rules with their bad cases, the early sign-off check on its placed layout,
and the sign-off command's lock and design checks on its configuration, at a
lower priority than the function checks.
