# Quire-IRC

Quire-IRC is the image-retention compensation engine of a mini-LED monitor
timing controller. It measures the mean gray level of each of the 1,728
backlight zones of a 5120 x 2160 panel, turns it into heat, spreads and
accumulates that heat into a per-zone history in vertical blanking, and maps
the history to a 14-bit gain. Every pixel is scaled by a bilinear blend of the
four nearest zone gains and dithered from 12 to 10 bits per color by
Floyd-Steinberg error diffusion, two pixels per cycle at 1.0 GHz. It is one
flat hardened block, `quire_irc`, in ASAP7 with 13 SRAMs and an APB4 register
file on its own 100 MHz clock. A 1.2 GHz grade of its ECO revision, in the
same outline, is release 1.1, and a compact derivative of the ECO revision at
1.0 GHz in an outline 20% smaller is release 1.2 (see Status).

![Routed base layout](doc/layout.png)

The picture is the routed base layout of release 1.0 (see below), with
the supply nets hidden, drawn by `scripts/layout_picture.tcl` in `make finish`
and scaled to 800 pixels wide and 128 colors with ImageMagick.

## Status

**The head of main holds a mended configuration transfer; its base, ECO
revision, 1.2 GHz grade and compact derivative are each signed off in a record
run.** Releases 1.0, 1.1 and 1.2 below share two faults of `irc_cfg_xfer`,
mended at commit 682a3b2: two status events of one kind within about a pclk
period were both lost, and a pixel reset that fell just before the grant of a
transfer gave FRAME_COUNT 0 (in silicon, a mix of old and new bits). Neither
touches pixel data. The registers and reset_pixel runs of the testbench each
hold a sequence that fails on the released RTL and passes on the mended one.
One `make signoff` with `--record` in a clean clone at commit d065927, with an
empty HOME and build folder, built the mended base and ECO revision in
release 1.0's outline, pins and macro plan and signed both off: **SIGNOFF
PASS quire_irc-base** (29 checks) and **SIGNOFF PASS quire_irc-eco** (30
checks), every own check, proof and bad case passing, status 0 after 21,832 s
(rec-m1, `runs/mend_record.rst`; setup +37.6 and +37.6 ps at SS, hold +8.9 and
+8.9 ps, 130 ECO cells added). It wrote the base's and ECO revision's rows of
`runs/signoff.csv`. One `make fast-signoff` with `--record` in a clean clone
at commit 8483d70, with an empty HOME and build folder, built the mended base
and the 1.2 GHz grade and signed the grade off: **SIGNOFF PASS
quire_irc-fast** (30 checks), every own check, proof and bad case passing,
status 0 after 11,936 s (rec-f1, `runs/fast_mend_record.rst`; setup +30.2 ps
at 833 ps, hold +7.1 ps). It wrote the grade's rows of `runs/signoff.csv`.
One `make compact-signoff` with `--record` in a clean clone at commit
53b5517, with an empty HOME and build folder, built the mended base and the
compact derivative and signed the derivative off: **SIGNOFF PASS
quire_irc-compact** (30 checks), every own check, proof and bad case
passing, status 0 after 9,309 s (rec-c1, `runs/compact_mend_record.rst`;
setup +32.5 ps, hold +6.3 ps). It wrote the derivative's rows of
`runs/signoff.csv`. The mended base's picture is `doc/layout_mend.png`, the
mended grade's `doc/layout_fast_mend.png` and the mended derivative's
`doc/layout_compact_mend.png`. The target table gives the figures of rec-m1,
rec-f1 and rec-c1. These were record runs, not release runs (see What is
closed and what is open).

**Release 1.0 is commit 4861065.** One `make signoff SIGNOFF_FLAGS=--release`
in a clean clone at that commit, with an empty HOME and build folder, built
both revisions from the sources and signed them off side by side with the
sign-off command's release bars: **SIGNOFF PASS quire_irc-base** (30 checks)
and **SIGNOFF PASS quire_irc-eco** (31 checks), the record check matching
every figure of `runs/signoff.csv`, and every own check, proof and bad case
passing, in 4 hours 7 minutes (`runs/release_1_0.rst`, which gives its
figures). Nothing of release 1.0 is pending: no check is waived or left
unmet.

RTL freeze was declared at commit 5334db3 and, after the mend of the
configuration transfer, again at commit 682a3b2 (`signoff/rtl_freeze`), whose
RTL differs from 5334db3's only in `irc_cfg_xfer.sv`. The
base revision's routed layout is the frozen start of the ECO revision, which
adds the black-level enable at CTRL bit 3 as a scripted stage on the routed
base (`flow/eco.tcl`), with its RTL, model, testbench and specification
changes as patches in `eco/`. The block is one level, so flat timing across
a hierarchy does not apply to it.

**Release 1.1 is the 1.2 GHz grade at commit a6a89eb.** The grade is the
ECO revision's function synthesized and laid out again at an 833 ps pixel
clock, 2.4 Gpixel/s, in release 1.0's outline with its pins and pin order
(`doc/fast.rst`). One `make fast-signoff SIGNOFF_FLAGS=--release` in a clean
clone at that commit, with an empty HOME and build folder, built release
1.0's base layout and the grade from the sources, proved the grade's routed
netlist equal to its RTL, and signed the grade off with the sign-off
command's release bars: **SIGNOFF PASS quire_irc-fast** (31 checks), the
record check matching all 16 of the grade's figures in `runs/signoff.csv`,
and every own check, proof and bad case passing, in 4 hours 12 minutes
(`runs/release_1_1.rst`, which gives its figures). Nothing of release 1.1 is
pending, and `tb/pending` is empty.

The grade's testbench is the ECO revision's with one patch,
`tests/fast_bench_scaled.patch`, which counts four of the windows that plan
its sequences in pixel periods instead of ns, so that test=reset_handshake
and test=black_frames keep their sequence at 0.833 ns. At 1.0 ns the copy is
the original, and no check or comparison changes (`doc/fast.rst`, section
Checks and deliverables). The grade's configuration adds a fault of its own, a
pixel reset that no longer clears the control shadows, which the grade's
black_frames run catches. Release 1.0's inputs did not change for release
1.1, and the base layout that the release run built has release 1.0's final
DEF, byte for byte.

| target (specification) | limit | base (rec-m1) | ECO (rec-m1) | 1.2 GHz grade (rec-f1) | compact derivative (rec-c1) | source |
|---|---|---|---|---|---|---|
| pixel clock at SS, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | +37.6 ps (TT +280.8, FF +340.6) | +37.6 ps (TT +280.5, FF +341.3) | +30.2 ps at 833 ps (TT +171.7, FF +212.9); worst path the map diffusion's centre product | +32.5 ps (TT +264.2, FF +328.5); worst path the diffusion loop, from the dither unit's pass flag back to itself | sign-off `slack`, func |
| hold at SS, TT and FF, 8 ps uncertainty | hold slack >= 0 | +8.9 ps worst (FF), +23.2 ps at SS | +8.9 ps worst (FF), +23.2 ps at SS | +7.1 ps worst (FF), +24.1 ps at SS | +6.3 ps worst (FF), +25.4 ps at SS | sign-off `slack`, func and shift |
| scan shift at 100 MHz, 300 ps uncertainty | setup and hold >= 0 | setup +751.8 ps at SS, hold +8.9 ps at FF | setup +751.3 ps, hold +8.9 ps | setup +565.0 ps at SS, hold +7.1 ps at FF | setup +745.3 ps at SS, hold +6.3 ps at FF | sign-off `slack`, shift |
| input delay on `vin_*`, output delay on `vout_*`, APB | 400 ps, 500 ps, 4.5 ns | as set, at the mean clock arrival | as set | as set, at the mean clock arrival | as set, at the mean clock arrival | sign-off `sdc`, `slack` |
| pix_clk insertion delay | <= 350 ps | 290.1 ps at SS with 5% OCV, in both modes; SRAM clock pins 267.1 to 280.7 ps | 290.1 ps; SRAM clock pins 267.1 to 280.7 ps | 289.0 ps at SS with 5% OCV, in both modes; SRAM clock pins 264.9 to 280.1 ps | 284.5 ps at SS with 5% OCV, in both modes; SRAM clock pins 268.6 to 282.3 ps | own clock check |
| pix_clk skew | <= 80 ps | 23.0 / 19.0 / 17.4 ps at SS / TT / FF | 23.0 / 19.0 / 17.3 ps | 29.3 / 19.5 / 15.1 ps | 23.5 / 18.3 / 17.0 ps | own clock check |
| SLVT share of cells | <= 28% | 3.08% of 46,673 standard cells | 3.08% of 46,790 | 6.02% of 47,559 standard cells | 3.91% of 47,259 standard cells | own SLVT check |
| throughput | >= 2.0 Gpixel/s | 2.0 Gpixel/s | 2.0 Gpixel/s | 2.401 Gpixel/s (grade's limit 2.4) | 2.0 Gpixel/s | bench, workload run |
| frame rate at the bench's blanking | >= 1.91 Gpixel/s | 1.9695 Gpixel/s | 1.9695 Gpixel/s | 2.3644 Gpixel/s (grade's goal 2.32, a 200 Hz refresh) | 1.9695 Gpixel/s | bench, workload run |
| pixel in to pixel out | <= 6 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles | bench, workload run |
| static IR drop per rail | <= 3% | VDD 1.43%, VSS 0.90%, at 35.57 mW (TT, workload) | VDD 1.43%, VSS 0.90%, at 35.61 mW | VDD 1.66%, VSS 1.05%, at 42.35 mW with the SRAM powers at 1.2 GHz | VDD 1.26%, VSS 1.17%, at 35.59 mW | sign-off `ir`, `power` |
| starting utilization, aspect | 53%, 1.5:1 | 52.86%, die 224.208 x 150.120 um, release 1.0's outline and pins | the base's outline, unchanged | release 1.0's outline (540 rows of 4,072 sites), 53.13% with the grade's netlist | 66.54% in its own outline, 480 rows of 3,643 sites, die 201.042 x 133.920 um (26,923.5 um2, goal at most 26,926), aspect 1.5012 | floorplan check, sign-off `placement`, `frozen` |
| routing layers | signals M1 to M7, power M8 and M9 | met | met | met | met | sign-off `routing` |
| size | about 50,000 cells (estimate) | 39,408 standard cells synthesized at 65 points, 46,673 placed | 39,657 synthesized, 46,790 placed | 40,211 synthesized, 47,559 placed | 39,657 synthesized (the ECO revision's netlist), 47,259 placed | sign-off `size`, `placement` |
| ECO cells added plus moved | <= 400 | n/a | 130 added, 0 moved (13 removed, 0 resized) | n/a | n/a | sign-off `frozen`, `goals` |
| frozen clock tree, pins, pin order, outline | unchanged | n/a | 0 changes each; the 11 new flops sit on existing leaves and chains | pins, pin order and outline unchanged against the base layout; the tree is new | pin order unchanged against the base layout in release 1.0's outline and pins, the pins respaced; outline and tree new | sign-off `frozen` |
| bench, gate-level | every run passes | 9 runs; 18 items on both netlists, 4 starts each | 12 runs; 24 items | 12 runs at 0.833 ns on the grade's testbench copy; 24 items | 12 runs on the ECO revision's testbench; 24 items | sign-off `bench`, `gatesim` |
| coverage, mutants | 90% lines; 85% / 70% caught | 99.68% lines, 99.20% branches; 29 of 30, 19 of 20 | 99.68%, 99.20%; 29 of 30, 19 of 20 | 99.68%, 99.20%; 29 of 30, 19 of 20 (the ECO revision's two survivors) | 99.68%, 99.20%; 29 of 30, 19 of 20 (the ECO revision's two survivors) | sign-off `coverage`, `mutants` |
| equivalence | proved | routed netlist equals the synthesized one and the RTL | routed netlist equals the patched RTL; with BLACK_EN clear the patched RTL equals the freeze commit's | routed netlist equals the ECO revision's RTL (own proof and sign-off `equiv`) | routed netlist equals the ECO revision's RTL (own proof and sign-off `equiv`) | sign-off `equiv`, `rtl` (part by random runs, see below); own proofs of both routed netlists in rec-m1 |
| DRC, LVS | no class of error beyond a stock block's | no marker beyond the 14 rules that stock blocks also break (40,783 markers, 74 of 368 windows); LVS clean | the same rules (40,819 markers); LVS clean | 0 violations, 41,682 stock markers; LVS clean | 0 violations, 33,265 stock markers in 16 rules (59 of 294 windows); LVS clean | sign-off `drc`, `lvs` |

The IR drop assumes a bump array, because the top-level bump map is not
given: each rail's bumps on a 50 um pitch with 16 um pads, each pad feeding
the two M9 straps of its rail under it (the specification, section Power
grid, and the integration notes). From one point a bump the same layout
drops 1.93% on VDD (`runs/grid_ir.rst`). Power and IR rest on the
typical-only SRAM views and the SRAM power of the specification, so they are
estimates.

The base and ECO columns come from rec-m1 at commit d065927
(`runs/mend_record.rst`): the sign-off figures from its two sign-off runs, the
clock and SLVT figures from its own checks, and the starting utilization from
its floorplan log. The grade's column comes from rec-f1 at commit 8483d70
(`runs/fast_mend_record.rst`) in the same way; its worst setup path is a
product of the map diffusion, where release 1.1's was the diffusion loop.
The derivative's column comes from rec-c1 at commit 53b5517
(`runs/compact_mend_record.rst`) in the same way, and the starting
utilization from its floorplan check; its worst setup path is the
diffusion loop, where release 1.2's ran from the gain interpolation to the
gain apply.
Release 1.0's figures are in `runs/release_1_0.rst`; the runs that first wrote
them to `runs/signoff.csv` were the third full pass of the base at commit
fb77fc6 (`runs/third_full_pass.rst`) and the ECO revision's first whole run at
commit 30c03f0 (`runs/eco_full_pass.rst`), which hold the diagnosis behind
them. Release 1.0 was the first whole sign-off run of the ECO bench's gain
frames (test=black_level at gains of 512 and 16,383) and of the ECO
configuration's fault, which that bench run catches.

![Routed ECO layout](doc/layout_eco.png)

The ECO layout of the release, drawn like the base's; at this scale it
cannot be told from it, since the 128 new cells sit in fill sites beside the
dither unit's loop. The release's layouts draw both committed pictures pixel
for pixel.

![Routed 1.2 GHz grade](doc/layout_fast.png)

The 1.2 GHz grade's routed layout of release 1.1, drawn and scaled like the
others; the release run drew it pixel for pixel. The macros, pins and grid
are release 1.0's, and the cells are placed anew.

**Release 1.2 is the compact derivative at commit 0cfc3f4.** The
derivative is the ECO revision's function at release 1.0's 1.0 GHz targets,
synthesized and laid out anew in a die of 201.042 x 133.920 um (26,923.5
um2, 80.0% of release 1.0's, aspect 1.5012) at 66.49% starting utilization,
with four macro columns in the order of the data flow and release 1.0's pins
respaced in their order (`doc/compact.rst`, `runs/compact.rst`). Its sign-off
configuration (`signoff/quire_irc_compact.toml`) includes the locked limits,
whose die-area goal is at most 26,926 um2. One `make compact-signoff
SIGNOFF_FLAGS=--release` in a clean clone at that commit, with an empty HOME
and build folder, built release 1.0's base layout and the derivative from
the sources, proved the derivative's routed netlist equal to its RTL, and
signed it off with the sign-off command's release bars: **SIGNOFF PASS
quire_irc-compact** (30 checks; lock, antenna, rebuilt and levels not
applicable), the record check matching all of the derivative's figures in
`runs/signoff.csv`, which the record run rec-1.2 wrote, and every own check,
proof and bad case passing, in 4 hours 13 minutes on a shared machine
(`runs/release_1_2.rst`). The lock check had nothing to compare in the clone,
which stood outside the folder of the locked files, and passed 3 of 3 in the
working tree on the same files. The release's final DEF and picture of the
derivative are rec-1.2's. The table below compares release 1.0's ECO layout
with the derivative of release 1.2 and with the mended derivative of
rec-c1.

| figure | release 1.0, ECO layout (rel-1.0) | compact derivative, release 1.2 | compact derivative, mended (rec-c1) | source |
|---|---|---|---|---|
| die | 224.208 x 150.120 um, 33,658.1 um2 | 201.042 x 133.920 um, 26,923.5 um2 | 201.042 x 133.920 um, 26,923.5 um2 | floorplan log, sign-off `size` |
| starting utilization | 52.76% (base netlist) | 66.49% (ECO netlist, 16,952.1 of 25,495.2 um2) | 66.54% (ECO netlist, 16,964.4 of 25,495.2 um2) | floorplan check |
| global route overflow | 0 | 2 tracks on M6 in the first pass, 1 after the last repair, at the history pair's east pin edge; 0 router violations | 2 tracks on M6 in the first pass, 1 after the last repair, at the same pin edge; 0 router violations | layout log |
| routing resource used | 14.7% (M6 26.1%) | 21.6% (M6 37.3%) | 21.1% (M6 37.5%) | layout log |
| setup at SS (func) | +39.2 ps | +47.1 ps (TT +277.9, FF +343.7) | +32.5 ps (TT +264.2, FF +328.5) | sign-off `slack` |
| hold, worst (FF) | +8.3 ps | +9.3 ps | +6.3 ps | sign-off `slack` |
| pix_clk insertion at SS, 5% OCV | 304.2 ps | 272.5 ps | 284.5 ps | own clock check |
| pix_clk skew SS / TT / FF | 30.9 / 21.9 / 17.7 ps | 30.9 / 20.5 / 20.6 ps | 23.5 / 18.3 / 17.0 ps | own clock check |
| static IR drop VDD / VSS | 1.43% / 1.01% | 1.24% / 1.14%, both worst at the zone row memory | 1.26% / 1.17%, both worst at the zone row memory | sign-off `ir` |
| power, TT, workload | 35.53 mW | 35.51 mW | 35.59 mW | sign-off `power` |
| wire length | 330,335 um | 359,834 um | 352,230 um | sign-off `routing` |

The release 1.2 column comes from release 1.2's run, its clock figures from
the run's own checks, which equal those of rec-1.2 and comp-3, whose final
DEF the release run rebuilt byte for byte (`runs/release_1_2.rst`). The
rec-c1 column comes from rec-c1's sign-off run, own checks, floorplan check
and layout log (`runs/compact_mend_record.rst`).

![Routed compact derivative](doc/layout_compact.png)

The compact derivative's routed layout of release 1.2, drawn and scaled like
the others; the release run drew it pixel for pixel. It shows the raw and
shaped heat pairs against the north and south edges in
the west with the three zone memories between them, the history pair on the
south edge, the gain pair on the north edge and the residue pair on the south
edge beside the dither unit.

![Routed compact derivative, mended](doc/layout_compact_mend.png)

The mended derivative's routed layout of rec-c1, drawn and scaled like the
others, with release 1.2's macros and pins and the cells placed anew.

## What is closed and what is open

Closed:

- The specification, interface, integration notes and design review
  (`doc/`), with rows R1 to R24 each fixed and covered by a run or a check
  (rows R18 to R24 from the review of the ECO plan, `doc/eco.rst`).
- The full RTL at 65 curve points, the reference model and the
  self-checking testbench with nine runs, and a fault of the sign-off
  configuration that adds a register to the residue recursion, which the
  bench catches. The ECO revision's bench adds three runs, and its
  configuration a fault that takes black from the scaled values.
- Floorplan, power grid derived from the block's current, scan (16 chains),
  placement with the dither unit at lower density for the ECO, clock tree,
  routing, fill, GDS and the hand-off views of both revisions.
- The own checks: clock insertion and skew, scan shift through every chain,
  no unknown output after reset, SLVT share, the floorplan and scan rules,
  and the SRAM models' bench, each seen to fail on its bad input under
  `tests/cases/`.
- The note on how the diffusion loop was closed (`doc/loop.rst`).
- CI (`make ci` through `.ci/run`) passed in 30.3 minutes (1,816 s) in a
  clean clone at commit 9d80a41 with an empty HOME, the ECO revision's bench
  with its gain frames included. The same checks took 1,195 s at commit
  ef0f1cf, with no input of theirs changed in between. Every step of the
  later run took about 1.5 times the CPU time of the earlier one, the mutant
  check 1,812 s against 1,192 s, so the machine itself ran slower; CI now
  prints the machine's load and steal time at its start and end. With the
  1.2 GHz grade's lane added at lower priority, CI passed in 24.7 minutes
  (1,483 s) in a clean clone at commit 7c504c4 with the machine to itself,
  the mutant check taking 1,479 s of it, so the mutants set its length.
  With the grade's lane running the sign-off command's lock, design and
  bench checks on the grade's testbench copy (commit 1ed8f16), CI passed in
  18.1 minutes (1,083 s) in a clean clone with an empty HOME, beside the last
  four to five single-threaded gate-level runs of the release 1.1 run (load
  5.5 at its start on 15 cores). The base's mutant check took 1,080 s of it
  and is again the long pole. It took 1,479 s in ci-12, so whether CI stays
  under 20 minutes follows the machine's speed; the check repeats the runs
  of the locked testbench, which the project cannot shorten. With the compact
  derivative's lane added at the lowest priority, CI passed in 17.0 minutes
  (1,019 s) in a clean clone at commit 291146a with an empty HOME (ci-15),
  beside the last single-threaded gate-level runs of the derivative's record
  run (load 3.0 at its start on 15 cores), and in 20.7 minutes (1,241 s) at
  commit 6953a4f and 20.6 minutes (1,233 s) at commit db37b74, each with the
  machine to itself (ci-16, ci-17). The base's mutant check took 1,017 s,
  1,238 s and 1,230 s of them, and the derivative's lane finished inside it
  each time.
- The ECO revision: patches, ECO stage on the routed base, its views, the
  proofs, and SIGNOFF PASS in its first whole run (`runs/eco_full_pass.rst`),
  whose figures stand in `runs/signoff.csv` beside the base's.
- Release 1.0 at commit 4861065: both revisions signed off in one `make
  signoff SIGNOFF_FLAGS=--release` from a clean clone, 4 hours 7 minutes on
  15 cores, with about 166,000 job-seconds of gate-level simulation
  (`runs/release_1_0.rst`).

- The 1.2 GHz grade: its plan with rows R25 to R39 of the design review,
  constraints at 833 ps, the outline, pins and pin order of release 1.0,
  layout, views and `make fast-signoff` (`runs/fast_grade.rst`), and its
  testbench copy with the planning windows counted in pixel periods. Release
  1.0 rebuilt byte for byte after the grade's flow changes, and `make
  signoff` now proves the routed base netlist too.
- Release 1.1 at commit a6a89eb: the grade signed off in one `make
  fast-signoff SIGNOFF_FLAGS=--release` from a clean clone, 4 hours 12
  minutes on 15 cores, with 117,519 CPU seconds of gate-level simulation
  (`runs/release_1_1.rst`).
- The ECO revision's document is cut to the change, its placement, the
  frozen items, the proofs and their results (`doc/eco.rst`).
- The compact derivative: the locked limits copied as they are, its plan
  with rows R40 to R53 of the design review, `make compact` in 480 rows of
  3,643 sites with its own macro and pin scripts, three floorplans judged at
  placement and global route (comp-1 to comp-3), its floorplan rules with
  four bad cases of their own, the own checks and the proof of its routed
  netlist, its sign-off configuration, integration notes and CI lane.
  Releases 1.0 and 1.1 rebuilt from a clean clone after the derivative's flow
  changes with their three final DEFs unchanged (rebuild2).
- Release 1.2 at commit 0cfc3f4: the derivative signed off in one `make
  compact-signoff SIGNOFF_FLAGS=--release` from a clean clone, 4 hours 13
  minutes on 15 cores shared with other runs (`runs/release_1_2.rst`).
- The specification and the ports and registers document corrected where
  they were false of the design or left a case open (commit 8404f09): the
  hold of a transfer in an access phase, apb_prdata and apb_pslverr in
  reset, line 0 after an early first DE, the decision of a sequence at cycle
  258, the last curve point, the maps after a cut pass 6, the SEQ_EN copy,
  a VSYNC rise with DE high, events just before a reset, the end of the
  completion fill and the frame starts that FRAME_COUNT counts.
- The configuration transfer mended in the RTL with two bench sequences
  that fail before it, the crossing reasons and constraint comments true of
  it, the base held to release 1.0's outline and pins, and the four revisions laid out again and
  judged by partial sign-off runs (mend-1, `runs/xfer_mend.rst`). CI passed
  at commit 77d2e98 in a clean clone with an empty HOME in 33.9 minutes
  (2,031 s, ci-18), beside the last gate-level run of release 1.2 and the
  partial runs of mend-1, at commit ebe484e in 26.3 minutes (1,576 s,
  ci-19) and at commit f0dfcd6 in 28.4 minutes (1,706 s, ci-20), each with
  the machine to itself, the base's mutant check taking 2,027 s, 1,571 s and
  1,702 s of them. At commit 733162c it passed in 22.3 minutes (1,338 s,
  ci-21) with the machine to itself, the mutant check taking 1,334 s, and
  at commit 8d6d725 in 22.9 minutes (1,375 s, ci-22) and at commit 2920a12
  in 24.6 minutes (1,477 s, ci-23), also alone, the mutant check taking
  1,371 s and 1,473 s.

- The mended base and ECO revision signed off in one `make signoff` with
  `--record` (rec-m1, commit d065927, `runs/mend_record.rst`), the mended
  1.2 GHz grade in one `make fast-signoff` with `--record` (rec-f1, commit
  8483d70, 11,936 s on 15 cores, `runs/fast_mend_record.rst`), and the
  mended compact derivative in one `make compact-signoff` with `--record`
  (rec-c1, commit 53b5517, 9,309 s on 15 cores,
  `runs/compact_mend_record.rst`), each in a clean clone beside the locked
  files, with the rows of `runs/signoff.csv` that they wrote.

Open:

- No release run (`SIGNOFF_FLAGS=--release`) of the mended revisions has
  compared their figures with the rows of `runs/signoff.csv` that rec-m1,
  rec-f1 and rec-c1 wrote, so the mend is in no release yet.
- CI misses its aim of 20 minutes: with the longer registers and
  reset_pixel runs the base's mutant check takes 1,334 to 1,702 s with the
  machine to itself (ci-19 to ci-23), against 1,230 s before, and sets
  CI's length of 22 to 28 minutes, well inside the 180-minute bound.

Nothing of release 1.0's, 1.1's or 1.2's targets is pending, waived or
unmet. Release 1.0 (1.0 GHz, base and ECO revisions), release 1.1 (the 1.2
GHz grade of the ECO revision, in the same outline with the same pins) and
release 1.2 (the compact derivative) are the hand-offs, each with the two
faults of the configuration transfer given above; each builds from its own
commit, and the views of releases 1.1 and 1.2 come from `make fast` and `make
compact` into `build/views_fast/` and `build/views_compact/`, which build the
routed databases that the release runs checked (their final DEFs are byte
for byte the same at a pinned thread count).

Other weaknesses that are known and listed here because no check fails on
them:

- In the compact derivative, global routing leaves one track of overflow
  on one gcell edge of M6 after its last repair, at the east pin edge of the
  history pair, where the pair's shared write data and its far memory's read
  data come down to the pins (design review R42). Detailed routing starts
  with it and ends with 0 violations. No measure at that edge, such as a
  partial placement blockage, was tried.
- The compact derivative's three zone memories stand between the heat pairs
  and not on a core edge, and the channels between its history, gain and
  residue columns are 6.1 um wide, against the specification's floorplan
  rules; the rows beside them are not short and their halos do not meet
  (`doc/compact.rst`, sections Macro placement and Channels and halos).
- Two mutants survive within the bars of the mutant check, in each
  revision and in the 1.2 GHz grade alike, and no input within the
  specification can show either. Mutant `irc_gain_interp.sv:146`
  captures the gain fill's row and weight at fill step 2 instead of 3. The
  values captured at both steps are equal, because `in_line` cannot change
  between a line-end trigger and the cycle after it, and the one lane entry
  that differs for a cycle is shifted out by the new fill's 16 lane fills
  before its initial load. Only a line whose first DE comes before its fill
  has finished sees it, and the specification leaves that line's gains
  open (section Gain fills). Mutant `irc_dither.sv:149` (line 152 of the
  ECO revision's source, which the grade reads) drops a pending
  residue read that meets a write. Reads and writes of the residue buffer
  fall in one cycle only when the horizontal blanking is under 16 cycles,
  and the specification leaves those residues open below 32 (section Input
  timing and frames). A sweep of blankings from 1 to 40 showed differences
  at 2, 7 and 12 cycles only.
- The reference model treats residues after a horizontal blanking under 32
  cycles as known, where the specification leaves them open. The block
  differs from it at 15 cycles or less. The bench uses 31 only, where both
  agree.
- The ECO bench reaches gains away from unity in one part of test=black_level
  only, on zone row 0 with gains of 512 and 16383, so blending between rows
  at those gains is not exercised. The counts of its cases (n over 1023 with
  a residue, zero products with a residue pending) come from the reference
  model, so they show that the stimulus holds the cases, not that a second
  model agrees.
- The sign-off command's `rtl` check leaves the next states of 260 of the
  base's 10,812 registers (265 of the ECO's 10,823) in rec-m1, in products and
  sums of the gain, curve, heat table, luma and map units, to 64 random runs
  of 20,000 cycles, and says it is not a full proof; for the grade it left 263
  of 33,658 compare points to random runs in rec-f1, and for the derivative
  262 of 33,658 in rec-c1. The project's own equivalence proofs of the routed
  netlists against their RTL are full: those of the mended base and ECO
  revision ran in rec-m1; in release 1.0 that of the base ran after the
  release by hand (`make equiv`, `runs/release_1_0.rst`), since `make signoff`
  then proved only the ECO netlist; that of the grade ran in the release 1.1
  run and again in rec-f1, and that of the derivative in the release 1.2 run
  and again in rec-c1.
- The scan shift simulation has no delays. Status events raised while the
  APB domain is in reset are not reported, as the specification states.
- The testbench's sequence for the pixel reset before a grant sweeps the
  fall at one pclk phase, and its sequence for two missed transfers requires
  the report only by cycle 256 of the later frame, as far as the documents
  bound it (`runs/xfer_mend.rst`).
- The testbench does not catch an APB side that keeps holding the bus
  through a pixel reset. Its step that stops the pixel clock in reset while
  a transfer holds the bus stops it only after the request has dropped, so a
  fault that removes that release passed test=reset_handshake and
  test=black_frames at 0.833 ns and 1.0 ns on the 1.2 GHz grade's copy of
  the testbench (`runs/fast_grade.rst`). It stays listed while the testbench
  cannot change.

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
| `tests/` | the SRAM model bench, the 1.2 GHz grade's testbench patch (`fast_bench_scaled.patch`), and the faults and bad inputs of the sign-off configurations and own checks (`tests/cases/`) |
| `constraints/` | SDC by mode (`func`, `shift`), and the 1.2 GHz grade's at 833 ps (`func_fast`, `shift_fast`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and finishing scripts, their make stages, the 1.2 GHz grade's settings (`fast.mk`), release 1.0's pin list, and the compact derivative's settings, macro and pin scripts (`compact.mk`, `macros_compact.tcl`, `pins_compact.tcl`) |
| `scripts/` | the floorplan check, the clock, scan-shift, reset and SLVT checks, pictures and the GDS merge |
| `signoff/` | the sign-off configurations of both revisions, of the 1.2 GHz grade and of the compact derivative, the limits of each, and the own checks' make stages |
| `designs/` | the design description of each revision and of the grade (the compact derivative uses the ECO revision's) |
| `eco/` | the ECO revision's patches of the specification, RTL and testbench, applied to a copy by `make eco-source` |
| `doc/` | the specification, the port and register interface, integration notes, the design review, the ECO revision, the 1.2 GHz grade's and the compact derivative's plans, and the note on the diffusion loop |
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
checks with 15 jobs, and beside them, on four threads at lower priority: the ECO revision's
lock, design and bench checks on the patched sources, the SRAM models' bench
(and shows it failing on a model that ORs its writes), synthesis, placement
through detailed placement, the floorplan and scan rules on the placed
design (and that check failing on a rotated macro), the proof of the placed
scan netlist against the RTL, and the sign-off command's early check on the
placed DEF. At lower priority it also synthesizes and places the 1.2 GHz
grade, runs its floorplan and scan rules (and their bad cases) and its early
check, and the sign-off command's lock, design and bench checks on the grade
with its testbench copy, on four jobs. At the lowest priority it synthesizes
and places the compact derivative, runs its floorplan and scan rules with
their bad cases, proves its placed netlist against the RTL, runs its early
check, and the sign-off command's lock and design checks on its
configuration. The derivative's bench is the ECO revision's, which the ECO
lane already runs, so the derivative's lane runs no bench of its own.

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, power grid, scan swap, placement and chain stitching |
| `make finish gds views` | clock tree, routing, fill, GDS and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/views/` |
| `make eco eco-views` | the ECO revision: patched sources in `build/eco/src`, their synthesis, the ECO stage on the routed base into `build/layout_eco/`, and its views in `build/views_eco/` |
| `make eco-proof`, `make eco-equiv` | the patched RTL with BLACK_EN clear against the freeze commit's RTL, and the ECO layout's netlist against the patched RTL; `-bad` targets show each failing |
| `make signoff` | both revisions from a clean checkout, the proof of the routed base netlist, their sign-off runs side by side with `--record` (7 and 8 jobs), the own checks of both layouts with their bad cases, and the ECO proofs; `SIGNOFF_FLAGS=--release` for a release, which compares with the committed record instead |
| `make fast` | the 1.2 GHz grade: synthesis of the ECO revision's sources at 833 ps into `build/fast/`, layout in release 1.0's outline with its pins into `build/layout_fast/`, views in `build/views_fast/` |
| `make fast-bench-source` | the grade's testbench: the ECO revision's with `tests/fast_bench_scaled.patch` applied to a copy in `build/fast/bench/` |
| `make fast-bench` | the sign-off command's lock, design and bench checks on the grade |
| `make fast-signoff` | release 1.0's base layout and the grade from a clean checkout, the proof of the grade's routed netlist, its sign-off run on 15 jobs (`--record`, or `SIGNOFF_FLAGS=--release`), its own checks and every bad case |
| `make compact` | the compact derivative: synthesis of the ECO revision's sources at 1.0 GHz into `build/compact/`, layout in its own outline with its macro and pin scripts into `build/layout_compact/`, views in `build/views_compact/` |
| `make compact-early`, `make compact-lock` | the derivative's CI lane: placement, floorplan and scan rules with their bad cases, the proof of the placed netlist, the early check; the sign-off command's lock and design checks |
| `make compact-own` | the derivative's floorplan and scan rules, own checks and the routed netlist proof's bad case, each with its bad cases |
| `make compact-signoff` | release 1.0's base layout and the derivative from a clean checkout, the proof of the derivative's routed netlist, its sign-off run on 15 jobs (`--record`, or `SIGNOFF_FLAGS=--release`), then `make compact-own` |
| `make own-checks` | clock insertion and skew, scan shift through every chain, reset X check, SLVT share |
| `make memory-models` | the SRAM models against their bench |
| `make equiv` | equivalence of a netlist against the RTL |

Make `build/` a link to a folder outside the checkout before building.
