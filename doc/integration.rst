Quire-IRC integration notes
===========================

Quire-IRC is delivered as one hardened ASAP7 block, ``quire_irc``, with 13
SRAM macros inside. It takes two pixels per cycle from the receiver at its
west edge, delivers them to the panel interface at its east edge after a fixed
latency, and is programmed over APB at its north edge. These notes list what
the chip must provide and what it receives. The ports are specified in the
Quire-IRC ports and registers, and the function in the Quire-IRC
specification.

Figures from layout and sign-off name the run that gave them, and the run
records keep the rest.


Clocks
------

The block takes pix_clk from the pixel PLL and pclk from the APB system, at
the periods given in the Quire-IRC specification, section Clocks and modes.
pclk is asynchronous to pix_clk. In scan shift both clocks run at the shift
rate.

The pixel clock pin is on the south edge at the west end, so the PLL output
reaches the root of the block's clock tree with the shortest wire. The insertion delay
cap and skew of the block's tree are given in the Quire-IRC specification,
section Derived budgets, and the chip's tree balances against that cap.

pix_clk must run whenever pix_rst_n is high. A configuration transfer holds
the APB bus until the pixel domain answers, so a pix_clk stopped outside reset
can leave apb_pready low. With pix_rst_n low the block releases the bus
without the pixel clock.


Resets
------

``pix_rst_n`` and ``presetn`` are active low. They may be asserted at any
time and released at any time, in either order, because each is synchronized
inside the block. Both clocks must run while a reset is asserted, for at least
the minimum length given in the Quire-IRC specification, section Reset
lengths. One chip reset may drive both. The ports reopen a few cycles after
the release, as given in the Quire-IRC ports and registers, section Resets at
the ports.


Port timing
-----------

The budgets below are the delays that the chip may use outside the block,
measured from the mean clock arrival at the block's registers. Minimum delays
are 0. Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every
output loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 38 14 16 16 16

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``vin_*``
     - func
     - pix_clk
     - 0.4 ns
     -
   * - ``vout_*``
     - func
     - pix_clk
     -
     - 0.5 ns
   * - ``apb_*``, ``irq``
     - func
     - pclk
     - 4.5 ns
     - 4.5 ns
   * - ``scan_*``, ``vin_*``, ``vout_*``, ``apb_*``, ``irq``
     - shift
     - both
     - 4.5 ns
     - 4.5 ns

scan_en is held at 0 in functional operation and is timed as an input in
shift. The pixel output leaves 0.5 ns for the route across the die to the
panel interface.


Input timing
------------

The source must keep to the input timing of the Quire-IRC specification,
section Input timing and frames: the line length in DE cycles, the number of
lines, the minimum horizontal blanking, and the minimum delay from the VSYNC
rising edge to the first DE of a frame. A frame that breaks the first three is
reported as a geometry error and leaves the gain map as it was. A first DE that
comes too early is not detected and has the outcomes given in the Quire-IRC
ports and registers, section Meeting requests. The panel timing generator
delays the panel syncs by the fixed latency of the pixel path.


Power
-----

The SRAM figures for static IR analysis, per macro and active at 1 GHz, are
estimates, because the SRAM Liberty has a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Macro
     - Count
     - Per macro
     - Total
   * - fakeram7_64x28
     - 3
     - 0.6 mW
     - 1.8 mW
   * - fakeram_256x64
     - 6
     - 2.0 mW
     - 12.0 mW
   * - fakeram_256x128
     - 4
     - 3.0 mW
     - 12.0 mW
   * - All macros
     - 13
     -
     - 25.8 mW

The sign-off power check of the second full pass gave 35.5 mW at TT with the
activity of the testbench's workload run. The standard cells take 6.8 mW of
it (clock tree 1.7 mW, registers 3.4 mW, other logic 1.7 mW). The SRAMs take
28.7 mW, the figures above plus the clock-pin energy of their Liberty. Both
are estimates, because the SRAM views are typical only and the activity
leaves out glitches.

The supplies are VDD and VSS, with the block's pins on M9 over an M8 and M9
mesh of 1.8 um straps at 10 um per rail. The static IR drop limit inside the
block is 3% per rail, and it is met only under the bump array that its
analysis assumes (the Quire-IRC specification, section Power grid). The top
level must therefore provide:

* bumps of each rail on a square pitch of 50 um or less over the block, with
  the two rails' columns 25 um apart and rows at y = 25, 75 and 125 um of the
  block's outline, or a denser array,
* a pad of at least 16 um square under each bump, joined by V9 over its whole
  area to the block's M9 straps of its rail, with VDD pads centred at
  x = 14.16 + 50i um and VSS pads at x = 39.16 + 50i um of the outline.

With that array the block drops 1.43% on VDD and 1.01% on VSS at 35.5 mW.
That limit is the block's share. The drop from the bumps to the block's M9
pins adds to it and must be budgeted at the chip level.


Pins and routing
----------------

The pins follow the data flow, with the pixel input and pix_rst_n on the west
edge, the pixel output on the east edge, pclk, presetn, the APB ports and irq
in a window on the north edge, and pix_clk and the scan ports on the south
edge. The full table is in the Quire-IRC specification, section Floorplan and
clocking. Signal pins are on M4 and M5. The block routes signals on M1 to M7
and uses M8 and M9 for its power mesh.


Scan
----

The block has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, enabled by ``scan_en``. Each chain is clocked by one of
the two clocks, so shift runs on both. The scan flops shift through their QN outputs, which
invert the data along a chain. The chains are stitched by location in the
layout, and their order and clock come with the netlist of the hand-off.


Hand-off views
--------------

``make views`` builds the hand-off views from a clean checkout: GDS, LEF,
Liberty for the slow and fast corners, the netlist, SPEF and the SDC. The views
are built, not kept in the repository. Liberty timing that involves the SRAMs
rests on their typical-only models and is an estimate.


Revisions
---------

The block has two revisions with the same ports, pins, outline, power grid
and clock tree. The base revision is the one described above. The ECO
revision adds the black-level enable at CTRL bit 3 (the Quire-IRC ports and
registers, section Register map). In the base that bit is reserved, reads 0
and has no effect, so software written for the ECO revision runs unchanged on
the base, without the black-level handling. With the bit clear the ECO
revision's output equals the base's bit for bit.

The ECO revision is a scripted change of the routed base database: 130
cells are added and none is moved (rec-m1, from the mended RTL), 11 of them
flops on existing clock leaves and in existing scan chains. Its chains are
up to 721 flops long, and the
chain order of the hand-off changes with the revision. Both revisions are
built from one checkout, the ECO revision in ``build/layout_eco`` beside
the base's ``build/layout``.

Releases 1.0 (base and ECO revisions), 1.1 (the 1.2 GHz grade) and 1.2 (the
compact derivative) have two faults of the configuration transfer, which the
RTL now mends. Two status events of one kind less than about a pclk period
apart can both be lost, so software cannot rely on STATUS for a second
geometry error or missed transfer close behind a first. A pixel reset in the
few pclk cycles between a frame start and the grant of its transfer can set
FRAME_COUNT to 0, or in silicon to a mix of its old and new bits, until the
next transfer. The figures in these notes are those of the releases. The
layouts of the mended RTL keep each release's ports, pins, outline, power
grid and macro placement, and are not yet signed off.



1.2 GHz grade
-------------

The 1.2 GHz grade carries the ECO revision's function at a pix_clk period of
833 ps, 2.4 Gpixel/s at two pixels per cycle. It is implemented anew from
synthesis in the outline of release 1.0, with the same pins on the same edges
in the same order, the same grid and supply pins, so it takes the same place
on the chip. It is built by ``make fast`` into ``build/layout_fast`` and its
views by the same make into ``build/views_fast``, beside release 1.0's. Its
netlist, SPEF, chain order and Liberty views are its own, and a chip that
takes the grade must take all of them together.

pclk stays at 100 MHz and scan shift at 100 MHz on both clocks. The port
budgets of the section Port timing hold unchanged in ns, still counted from the
mean clock arrival, so the chip keeps 0.4 ns for a pixel input and 0.5 ns for
a pixel output, and the block's own share of the period shrinks to 403 ps and
303 ps. The minimum reset length of 32 pclk cycles is unchanged.

The SRAM figures for static IR analysis scale with the clock to 0.72 mW per
fakeram7_64x28, 2.4 mW per fakeram_256x64 and 3.6 mW per fakeram_256x128,
31.0 mW for the 13 macros, and are estimates as at 1 GHz. The grade assumes
the same bump array as release 1.0. On it, the sign-off power check of
release 1.1 gave 42.3 mW at TT on the workload at
833 ps, 34.1 mW of it in the macros, and the block drops 1.66% on VDD and
1.05% on VSS, against 3%.

The grade's pix_clk tree has 291.3 ps of insertion delay at SS with 5% OCV
and 24.8 ps of skew in the same run, within the cap of 350 ps that the chip's
tree balances against.

The grade is release 1.1, signed off with nothing open. Its testbench is the
ECO revision's with four planning windows counted in pixel periods, as the
grade's plan describes (Quire-IRC 1.2 GHz grade, section Checks and
deliverables).


Compact derivative
------------------

The compact derivative carries the ECO revision's function at release 1.0's
1.0 GHz targets in a smaller outline. Its ports, port budgets, clocks,
resets, scan and power figures are those of the sections above, and its
netlist, SPEF, chain order and Liberty views are its own. It is built by
``make compact`` into ``build/layout_compact`` and its views into
``build/views_compact``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Outline
     - Release 1.0
     - Compact derivative
   * - Die
     - 224.208 x 150.120 um, 33,658.1 um2
     - 201.042 x 133.920 um, 26,923.5 um2
   * - Core, inside a 2.16 um margin
     - 540 rows of 4,072 sites
     - 480 rows of 3,643 sites

The pins keep release 1.0's edges and their order along each edge, and are
respaced along the shorter edges. Signal pins are on M4 on the west and east
edges and on M5 on the north and south edges; the supply pins are on M9.

.. list-table:: Pin groups of the derivative, in um along the edge from the south or west corner
   :header-rows: 1
   :widths: 14 30 56

   * - Edge
     - Span
     - Pins
   * - West
     - 9.900 to 18.348
     - ``vin_pix0[35:0]``
   * - West
     - 83.100 to 88.476
     - ``vin_hsync``, ``vin_de``, ``vin_vsync``, ``pix_rst_n``
   * - West
     - 128.844 to 132.204
     - ``vin_pix1[35:0]``
   * - East
     - 2.028 to 6.300
     - ``vout_pix0[29:0]``, ``vout_de``
   * - East
     - 83.436 to 83.628
     - ``vout_hsync``, ``vout_vsync``
   * - East
     - 128.076 to 131.628
     - ``vout_pix1[29:0]``
   * - North
     - 67.692 to 74.124
     - ``pclk``, ``presetn``, the APB ports that the register map reads,
       ``irq``
   * - North
     - 90.924 to 93.516
     - ``apb_pwdata[31:16]``, ``apb_pstrb[3:2]``, ``apb_paddr[1:0]``, which
       the register map does not read
   * - South
     - 2.172
     - ``pix_clk``
   * - South
     - 4.716 to 196.332
     - ``scan_in[15:0]``, ``scan_out[15:0]`` in pairs, ``scan_en`` at 120.252
       between chains 7 and 8

The exact places are in the derivative's LEF view. The bump array that the
block's IR analysis assumes keeps release 1.0's pitch and rows, clipped to
the smaller die: VDD pads centred at x = 14.16, 64.16, 114.16 and 164.16 um
and VSS pads at x = 39.16, 89.16, 139.16 and 189.16 um, in rows at y = 25, 75
and 125 um, 12 pads of each rail, each at least 16 um square and joined by V9
over its whole area to the M9 straps of its rail. The pads of the north row
reach y = 133 um, inside the die; the straps end at the core's north edge
(131.76 um). ``python3 scripts/bump_sources.py --die-width 201.042
--core-top 131.76`` prints the feed points that the sign-off IR analysis
uses. With that array the derivative drops 1.26% on VDD and 1.17% on VSS at
35.6 mW (TT, workload), both worst at the zone row memory between the heat
pairs, in the record run rec-c1 of the mended RTL.

The derivative's pix_clk tree has 284.5 ps of insertion delay at SS with 5%
OCV and 23.5 ps of skew in the same run, within the cap of 350 ps that the
chip's tree balances against. pix_clk enters at the south-west corner, as in
release 1.0.
