# Quire-IRC

Quire-IRC is the image-retention compensation engine of a mini-LED monitor
timing controller. It measures the mean gray level of each of the 1,728
backlight zones of a 5120 x 2160 panel, turns it into heat, spreads and
accumulates that heat into a per-zone history in vertical blanking, and maps
the history to a 14-bit gain. Every pixel is scaled by a bilinear blend of the
four nearest zone gains and dithered from 12 to 10 bits per color by
Floyd-Steinberg error diffusion, two pixels per cycle at 1.0 GHz. It is one
flat hardened block, `quire_irc`, in ASAP7 with 13 SRAMs and an APB4 register
file on its own 100 MHz clock.

![Routed base layout](doc/layout.png)

The picture is the routed base layout of the run on record (see below), with
the supply nets hidden, drawn by `scripts/layout_picture.tcl` in `make finish`
and scaled to 800 pixels wide and 128 colors with ImageMagick.

## Status

The base revision is **not signed off**. Its run on record is `make signoff`
in a clean clone at commit 9ee6e21 (`runs/second_full_pass.rst`), and every
figure below comes from that run unless a row says otherwise. The sign-off
command's verdict was SIGNOFF FAIL, from the IR check alone, with gate-level
simulation of the routed netlist open. Both misses stand in `signoff/pending`
with their figures. The IR row was added after the run had started, so the
run counts IR as a failure. The own checks passed in that run. Their bad
cases stopped at the scan shift case, whose edit no longer matched the routed
netlist. With the edit mended (commit 05ca9f5), all seven bad cases fail as
they must on the same layout. RTL freeze is declared at commit 5334db3
(`signoff/rtl_freeze`). The block is one level, so flat timing across a
hierarchy does not apply to it.

| target (specification) | limit | measured | source |
|---|---|---|---|
| pixel clock at SS, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | +45.2 ps (TT +292.5, FF +347.3) | sign-off `slack`, func |
| hold at SS, TT and FF, 8 ps uncertainty | hold slack >= 0 | +7.8 ps worst (FF), +23.3 ps at SS, in both modes | sign-off `slack`, func and shift |
| scan shift at 100 MHz, 300 ps uncertainty | setup and hold >= 0 | setup +723.8 ps at SS, hold +7.8 ps at FF | sign-off `slack`, shift |
| input delay on `vin_*`, output delay on `vout_*`, APB | 400 ps, 500 ps, 4.5 ns | as set, at the mean clock arrival | sign-off `sdc` |
| pix_clk insertion delay | <= 350 ps | 301.1 ps at SS with 5% OCV, in both modes; SRAM clock pins 270.6 to 296.5 ps | own clock check |
| pix_clk skew | <= 80 ps | 30.5 ps at SS, 22.1 ps at TT, 17.6 ps at FF | own clock check |
| SLVT share of cells | <= 28% | 3.03% (1,411 of 46,621 cells) | own SLVT check |
| throughput | >= 2.0 Gpixel/s | 2.0 Gpixel/s | bench, workload run |
| frame rate at the bench's blanking | >= 1.91 Gpixel/s | 1.9695 Gpixel/s | bench, workload run |
| pixel in to pixel out | <= 6 cycles | 6 cycles | bench, workload run |
| static IR drop per rail | <= 3% | VDD 3.44% (open), VSS 2.57%, at 35.5 mW (TT, workload) | sign-off `ir`, `power` |
| starting utilization, aspect | 53%, 1.5:1 | 52.76%, die 224.208 x 150.120 um | floorplan check, sign-off `placement` |
| routing layers | signals M1 to M7, power M8 and M9 | met | sign-off `routing` |
| size | about 50,000 cells | 39,354 cells at 65 points (runs/first_synthesis.rst) | synthesis |
| DRC, LVS | no class of error beyond a stock block's | DRC: no marker beyond the 14 rules that stock blocks also break (74 of 368 windows); LVS clean | sign-off `drc`, `lvs` |

The IR drop is computed with one feed point a bump under an assumed bump
array of 50 um pitch per rail, because the top-level bump map is not given,
and with the SRAM power that the specification gives for IR added to each
macro. Power and IR figures rest on the typical-only SRAM views and are
estimates.

## What is closed and what is open

Closed:

- The specification, interface, integration notes and design review
  (`doc/`), with rows R1 to R17 each fixed and covered by a run or a check.
- The full RTL at 65 curve points, the reference model and the self-checking
  testbench: all nine runs pass, and coverage, mutants, equivalence and the
  RTL-against-netlist check pass in the sign-off command. The synthesized
  netlist passes every run from three random starts and from all ones.
- Floorplan, power grid, scan (16 chains), placement with the dither unit at
  lower density for the ECO, clock tree, routing, fill, GDS and the hand-off
  views, from `make signoff`. The functional and shift modes meet setup and
  hold at SS, TT and FF on the extracted layout.
- The own checks: clock insertion and skew, scan shift through every chain,
  no unknown output after reset, SLVT share, the floorplan and scan rules,
  and the SRAM models' bench, each seen to fail on its bad input under
  `tests/cases/`.

Open:

- Gate-level simulation of the routed netlist (sign-off `gatesim`). The
  stitched scan chains make Verilator schedule the routed netlist flop by
  flop, so it simulates about eleven times slower than the synthesized one
  (`runs/gatesim_speed.rst`). Seven of the nine runs pass on it from three random starts
  and from all ones, the workload among them. The extremes run (two legal
  frames, 11.7 million cycles) needs more than the 60-minute gate-level
  time-out there, so history (three frames) was not reached. The
  synthesized netlist passes every run.
- Static IR drop on VDD, 3.44% against 3%, at the window SRAM on the south
  edge, 20 um from the nearest assumed bump row.
- The functional ECO (black-level handling) is not started.
- CI takes about 45 minutes rather than the 20 minutes aimed at, most of it
  in the mutant runs.
- The locked limits give a planned size of 100,000 cells, where the
  specification estimates about 50,000.

Other weaknesses that are known and listed here because no check fails on
them: two mutants survive within the bars of the mutant check. One inverts a
bit of the gain fill's capture step (`rtl/irc_gain_interp.sv`, line 146) and
moves the capture one cycle earlier, when every value it takes is already
final, so no input can show it. The other holds the dither's
`request_pending` at 0 (`rtl/irc_dither.sv`, line 149), which only a
horizontal blanking of under about 10 cycles could show, and the
specification leaves the residues open there. The geometry run's long-line
frame has 3 lines, so its error is not told apart from the line count. The
scan shift simulation has no delays. Status events raised while the APB
domain is in reset are not reported, as the specification states.

The Verilog that Yosys writes from the RTL, which the sign-off command's
mutant and RTL checks simulate in Verilator, lost lanes 1 to 3 of four
variable-lane word writes, because Verilator 5.046 cuts the negative base of
the part-selects that Yosys makes of them. Those writes now loop over the
fixed lanes (commit 5334db3), which every tool reads alike.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, with `irc_pkg` for sizes and schedule |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | the self-checking testbench and the reference model |
| `tests/` | the SRAM model bench and bad inputs of the project's own checks (`tests/cases/`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and finishing scripts, and their make stages |
| `scripts/` | the floorplan check, the clock, scan-shift, reset and SLVT checks, pictures and the GDS merge |
| `signoff/` | the sign-off configuration, the specification's limits and the own checks' make stages |
| `designs/` | the design description of each revision |
| `doc/` | the specification, the port and register interface, integration notes and the design review |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The sign-off command `signoff` (installed) is the project's sign-off; only
`SIGNOFF PASS` counts as signed off. Synthesis, place and route, simulation
and equivalence checking use the installed tools listed with their versions
in `tools/README.rst`. OpenROAD draws the pictures and KLayout merges the GDS.
Verilator and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) are
needed as installed on the build machine.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, runs the SRAM models' bench (and shows it failing on a model that ORs
its writes), synthesizes, places the block through detailed placement, holds the placed design to the
floorplan and scan rules (and shows that check failing on a rotated macro),
proves the placed scan netlist equal to the RTL, and runs the sign-off
command's early check on the placed DEF.

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, power grid, scan swap, placement and chain stitching |
| `make finish gds views` | clock tree, routing, fill, GDS and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/views/` |
| `make signoff` | all of the above from a clean checkout, the whole sign-off run with `--record`, and the own checks with their bad cases |
| `make own-checks` | clock insertion and skew, scan shift through every chain, reset X check, SLVT share |
| `make memory-models` | the SRAM models against their bench |
| `make equiv` | equivalence of a netlist against the RTL |

Make `build/` a link to a folder outside the checkout before building.
