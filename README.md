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

The picture is the routed base layout of the release run (see below), with the
supply nets hidden, drawn by `scripts/layout_picture.tcl` in `make finish` and
scaled to 800 pixels wide with ImageMagick.

## Status

The base revision is **not signed off**. It is laid out, routed and streamed
to GDS, and every check of the sign-off command that finished on it passed
except those listed as open below, which stand in `signoff/pending` with
their figures. RTL freeze is declared at commit 5334db3 (`signoff/rtl_freeze`).
The figures come from the release run: `make signoff` in a clean clone at
commit 5334db3 of the flow and RTL (`runs/release_5334db3.rst`), unless a row
says otherwise. That run was stopped during its mutant check, after every
other check had reported, to leave the machine to the CI check; the mutant
check passes in CI on the same RTL and bench, and `runs/signoff.csv` has not
been recorded yet.

| target (specification) | limit | measured | source |
|---|---|---|---|
| pixel clock at SS, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | +37.0 ps (TT +287.2, FF +346.3) | sign-off `slack`, func |
| hold at SS, TT and FF, 8 ps uncertainty | hold slack >= 0 | +9.3 ps worst (FF), +25.2 ps at SS, in both modes | sign-off `slack`, func and shift |
| scan shift at 100 MHz, 300 ps uncertainty | setup and hold >= 0 | setup +695.3 ps at SS, hold +9.3 ps at FF | sign-off `slack`, shift |
| input delay on `vin_*`, output delay on `vout_*`, APB | 400 ps, 500 ps, 4.5 ns | as set, at the mean clock arrival | sign-off `sdc` |
| pix_clk insertion delay | <= 350 ps | 283.4 ps at SS with 5% OCV, in both modes; SRAM clock pins 276 ps | own clock check |
| pix_clk skew | <= 80 ps | 25.7 ps at SS, 17.5 ps at TT, 16.1 ps at FF | own clock check |
| SLVT share of cells | <= 28% | 3.33% (1,565 of 46,977 cells) | own SLVT check |
| throughput | >= 2.0 Gpixel/s | 2.0 Gpixel/s | bench, workload run |
| frame rate at the bench's blanking | >= 1.91 Gpixel/s | 1.9695 Gpixel/s | bench, workload run |
| pixel in to pixel out | <= 6 cycles | 6 cycles | bench, workload run |
| static IR drop per rail | <= 3% | not measured in the release run (open); 1.42% VDD, 0.72% VSS in the first full pass on the 33-point layout | sign-off `ir` |
| starting utilization, aspect | 53%, 1.5:1 | 52.78%, die 224.208 x 150.120 um | floorplan check, sign-off `placement` |
| routing layers | signals M1 to M7, power M8 and M9 | met | sign-off `routing` |
| size | about 50,000 cells | 39,417 cells at 65 points (runs/first_synthesis.rst) | synthesis |
| DRC, LVS | no class of error beyond a stock block's | DRC: no marker beyond the stock classes; LVS clean | sign-off `drc`, `lvs` |


## What is closed and what is open

Closed:

- The specification, interface, integration notes and design review
  (`doc/`), with the review's findings R1 to R11 and the five cases of a
  second review each fixed and covered by a run or a check.
- The full RTL at 65 curve points, the reference model and the self-checking
  testbench: all ten runs pass, and coverage, mutants, equivalence and the
  RTL-against-netlist check pass in the sign-off command.
- Floorplan, power grid, scan (16 chains), placement, clock tree, routing,
  fill, GDS and the hand-off views, from `make signoff`. The functional and
  shift modes meet setup and hold at SS, TT and FF on the extracted layout.
- The own checks: clock insertion and skew, scan shift through every chain,
  no unknown output after reset, SLVT share, and the floorplan and scan rules,
  each seen to fail on its bad input under `tests/cases/`.

Open:

- Gate-level simulation of the routed netlist (sign-off `gatesim`), and the
  power and IR checks that run the workload on it. The routed netlist
  simulates about ten times slower than the synthesized one, and the workload
  (a legal frame of 5.6 million cycles with its blanking sequence) gave no
  verdict within the 40-minute time-out. The synthesized netlist passes every
  run from three random starts and from all ones. The bench's ten runs take
  about 260 to 400 s in all, against the sign-off command's guideline of
  40 s, because a legal frame is 5.6 million cycles and five of the runs
  need at least one.
- CI takes about an hour rather than the 20 minutes aimed at, almost all of
  it in the mutant runs.
- Three mutants survive within the bars of the mutant check and have no
  better test yet: a stuck bit of the gain curve's point select
  (`rtl/irc_curve.sv`, line 30), an inverted constant in the gain fill's
  capture step (`rtl/irc_gain_interp.sv`, line 146), and the dither's
  `request_pending` stuck at 0 (`rtl/irc_dither.sv`, line 149).
- The functional ECO (black-level handling) is not started.
- The clock trunk on M6 and M7 that the architecture plans was not built:
  the tree builder's own tree, with clock wires priced on M5 and LVT buffers,
  met the 350 ps cap, while a trunk left the gated branches unbalanced.
  The lower-density region for the dither loop that the ECO needs is not
  placed yet.
- The locked limits give a planned size of 100,000 cells, where the
  specification estimates about 50,000.

Other weaknesses that are known and listed here because no check fails on
them: the geometry run's long-line case also breaks the line count; the
bench never reports XFER_MISSED set, so its write-one-to-clear is not
exercised; the pixel port is not driven in the first cycle after pix_rst_n
releases; the scan shift simulation has no delays; and status events raised
while the APB domain is in reset are not reported, as the specification
states.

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

It runs the sign-off command's lock, design and bench checks, synthesizes,
places the block through detailed placement, holds the placed design to the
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
| `make equiv` | equivalence of a netlist against the RTL |

Make `build/` a link to a folder outside the checkout before building.
