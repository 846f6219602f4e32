First synthesis and the curve size
==================================

The first synthesis of the whole block was run as soon as every unit was
instantiated in the top, on the RTL of the working tree before its first
commit, with the functional constraints (1.0 ns pixel clock, slow corner).
Its purpose was the rule of the architecture that sets ``CURVE_POINTS`` to the
value of 17, 33 or 65 whose cell count comes nearest 50,000, before the outline
is sized.

Commands::

   make synth                # CURVE_POINTS = 33, as the package stands
   make synth-points-17      # the same sources with a copy of the package
   make synth-points-65

The counts come from the cell report that synthesis writes beside the netlist
(``build/synth/quire_irc.cells.rpt`` and ``build/synth_points/N/``). Logic
cells leave out buffers and tie cells. Area is the Liberty area of all cells,
the 13 SRAMs included (9,857.3 um2 of it). Slack is the worst setup slack that
synthesis reports with ideal clocks and wire loads by fan-out. The synthesis
estimate with its own wire and clock tree model called the 1.0 ns clock met
in all three runs, with 2 to 5 ps to spare.

============= ======= ======= ======= ======= ======= =========== ======== =========
CURVE_POINTS  cells   logic   flops   ICGs    SLVT    area (um2)  std area WNS (ps)
============= ======= ======= ======= ======= ======= =========== ======== =========
17            28,293  28,262  7,809   111     3.8%    14,259.5    4,402.2  -88.9
33            30,191  30,160  8,765   175     3.1%    14,680.4    4,823.1  -88.6
65            35,128  35,097  10,681  303     3.8%    15,608.1    5,750.8  -86.6
============= ======= ======= ======= ======= ======= =========== ======== =========

The RTL kept changing while the units were finished. A run of
``make synth`` on the RTL as it stood some minutes later gave
30,338 cells (8,811 flops, 14,699.5 um2) at 33 points, which does not change
the choice.

Every run is far below 50,000 cells, so 65 points is the value that the rule
selects. The package still holds 33, and the block must be synthesized again
once it is changed, before the outline is fixed. Going from 33 to 65 points
adds 4,937 cells (154 a point) and 928 um2 of standard cells.

Worst path into each unit at 33 points (ideal clocks, setup, ps):

======================= ========= =============================================================
unit                    slack     path
======================= ========= =============================================================
u_luma                  -88.6     u_input.in_pix1 to green_term, the G weight product
u_gain_interp           -88.0     fill_weight to lane_data, the horizontal blend
u_map_seq               -75.9     u_history.u_curve slope to step, the gain curve
u_heat_lut              -56.7     u_curve slope_fraction to step, the heat curve
u_gain_apply            -46.8     u_cfg_xfer.cfg_comp_en to low_product0, the gain select
u_cfg_xfer              -45.7     frame_count to frame_count_offered, a 32-bit increment
u_zone_stats            3.4       done_line to zone_sum
u_dither                54.1      loop_residue to loop_residue, the diffusion loop
u_input                 153.5     vin_vsync to frame_cycle
u_output                357.9     pix_reset_pipe to vout_pix0
======================= ========= =============================================================

These misses are against wire loads by fan-out and an ideal clock, and the
estimate that models the layout called every run met, so they are not yet
failures. They mark where the layout's timing repair will work: the luma
products and the gain interpolation at the west and centre, and the two
curve interpolators.

Mapping choices that this run settled:

* RVT cells were left out of the mapping. A run with RVT allowed gave 30,928
  cells and 14,745.8 um2 at 33 points, against 30,191 cells and 14,680.4 um2
  without it, because RVT cells have the same footprint as LVT ones and are
  slower. RVT stays only in the instantiated clock gate cells.
* Flops are DFFHQN, which the layout swaps for their SDFH scan twins. Because
  the register polarity is kept for the equivalence check, each flop is
  followed by an inverter (6,337 inverters at 33 points).

The synthesized netlist at 33 points was proved equal to the RTL
(``make equiv``, 13 s), and so was the placed scan netlist that the layout
made from it (``make equiv EQUIV_NETLIST=build/layout/6_place.v
EQUIV_NAME=place``). The sign-off early check was run on that placed layout
(``make early``) and gave a partial verdict with nothing failing. On the
synthesized netlist itself the early check fails the four exceptions of the
scan ports, which match no path until the chains are stitched.

Not run here: the bench on the netlist, and any layout at 65 points.


Second synthesis at 65 points
-----------------------------

With ``CURVE_POINTS`` at 65 and the register file gated by bank (commit
f60c61b, run in a clean clone at commit a8a219a with ``make synth``), the
block has 39,417 cells, 10,727 flops, 36 clock gates and 15,901.7 um2 with
the SRAMs, 2.8% SLVT. That is 21% below the 50,000 cells of the estimate, so
no value of ``CURVE_POINTS`` comes within 15% of it. Nothing was padded and no
function was cut. The count per unit below comes from synthesizing each unit
alone with the same synthesis script and a 1.0 ns clock (``tools/synth.tcl``
with the unit as its top), so it adds up to a little more than the flat run,
where logic is shared across unit boundaries.

================ ======= ====== ========== =============================================
unit             cells   flops  area (um2) what sets the count
================ ======= ====== ========== =============================================
irc_map_seq      11,339  2,700  1,686.9    six passes, the gain curve, 16x8 and 16x9
                                           products, per-pass copies of the configuration
irc_apb_regs     8,042   2,036  1,134.5    two curves of 65 points, with byte-lane loads
irc_cfg_xfer     6,414   2,136  909.9      the pixel-domain shadows of both curves
irc_gain_interp  6,035   1,796  937.9      64 vertical gains of a line, horizontal blend
irc_dither       2,572   782    385.3      residue window, the one-cycle loop
irc_gain_apply   2,670   366    389.4      six 12 x 14 multipliers
irc_heat_lut     2,056   288    300.5      the heat curve
irc_luma         892     208    141.2      BT.709 products
irc_zone_stats   767     210    109.4      zone sums and the division by 6,400
irc_input        458     140    63.9       counters and the geometry check
irc_output       191     63     26.8       output registers
================ ======= ====== ========== =============================================

The architecture's estimate of 50,000 cells assumed about 7,500 um2 of
cells. The function needs about 39,400 cells and 5,800 um2 in this library
at 65 points. The outline is sized from this netlist (the floorplan
derivation in the specification).
