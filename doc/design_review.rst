Quire-IRC design review
=======================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it: area and pins against the floorplan,
budgets across boundaries and corners, the clock and power plans, and the
hazards of the design. Rows R1 to R11 come from the review of the first
architecture. Rows R12 to R17 come from the reviews of the changed
architecture, and each of their fixes is now part of the Quire-IRC
specification. Rows R18 to R24 come from the review of the ECO revision's
plan, and their fixes are part of ECO revision: black-level enable. Rows R25
to R39 come from the review of the 1.2 GHz grade's plan, before its sign-off
runs. Rows R40 to R53 come from the review of the compact derivative's plan
against the specification and the grade's plan alone, after the derivative's
first three layouts, whose results the review did not read.

Status "fixed" means that the specification, or for rows R18 to R24 the ECO
revision's document, for rows R25 to R39 the 1.2 GHz grade's document, or for
rows R40 to R53 the compact derivative's document, carries the fix. Status
"open" means that the fault stays, as the README lists it. Whether a covering test passes is recorded with the runs,
not here. Every cover named below exists.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Every macro signal pin is on the west edge on M4, with the clock pin
       near the top. Turning the macros to face south turns their M4 supply
       stripes and makes the north row 432 um long in a core of about 223 um.
       Upright macros with one pin side each leave gaps of 8 um or less,
       whose rows get no taps.
     - high
     - Upright macros in back-to-back pairs with channels of at least 14 um.
       History pair moved to the south edge. North-row macros mirrored so
       that their control pins face the logic.
     - ``scripts/check_floorplan.py`` (orientation, pin side, channel
       width). Tap check of the early sign-off at the first placement.
     - fixed
   * - R2
     - The kit's 256 x 64 and 256 x 128 models OR the write data into the
       old word, and the 64 x 28 model is an empty stub. A residue word
       written 0101 on one line and 1010 on the next reads 1111, and RTL and
       netlist runs disagree.
     - high
     - Models of the project for the three macros, which overwrite on a
       write and give unknown read data except after a read, named as the
       macros' models for sign-off.
     - ``tests/sram_models_tb.sv`` (one word rewritten with complementary
       data), run by ``make memory-models`` in CI, which also shows it
       failing on a model that ORs its writes. test=history (maps rewritten
       in place over several frames).
     - fixed
   * - R3
     - With separate centre, edge and corner weights, row r - 1 is needed as
       a centre row and as a neighbor row while pass 5 overwrites it. A
       window of row r - 2 would need two accesses a cycle on a single port.
       The failing case is wc = 128, we = 32, wk = 0 with one zone at 1,000.
     - high
     - Pass 5 filters row r from rows r and r + 1, still unfiltered in the
       shaped map, and from a window copy of row r - 1 saved before row r - 1
       was overwritten. Two windows take turns, so each sees one access a
       cycle, and the pass takes about 1,740 cycles of its 3,520-cycle slot.
     - test=extremes (one hot zone at the border with asymmetric weights,
       against the reference model).
     - fixed
   * - R4
     - presetn held low for 1 ms across a frame start. The request waits,
       the APB side acknowledges at line 380 and the configuration changes in
       mid-frame. A pix_clk stopped in reset leaves apb_pready low.
     - high
     - The acknowledge counts only within 256 cycles of the frame start,
       otherwise no copy and a missed-transfer event. The APB side sees
       pix_rst_n through its own synchronizer and releases the bus.
     - test=reset_apb (presetn across a frame start). test=reset_handshake
       (each reset in each cycle of a transfer). test=reset_pixel.
     - fixed
   * - R5
     - The history settles near heat x 2^leak. A leak of 17 wraps 32 bits
       after about 90,850 frames and the gain jumps. A leak of 10 leaves the
       gain curve's index at 0. The zone sum never exceeds 26,208,000, so
       sum >> 20 never passes 24 and 7 of 33 heat points are dead.
     - high
     - Leak limited to 0 to 16, saturating history sum, gain curve on
       h >> leak, heat curve on the 12-bit zone mean.
     - test=extremes (all-4095 and all-0 frames, top and bottom curve
       segments, leak 0 and 16). With the leak held to 16 the history sum
       cannot pass 2^32 - 1, so the RTL keeps no saturation on it; a proof of
       that bound is open, and only the rescale after a leak change saturates.
     - fixed
   * - R6
     - The throughput figure asked for 10,000 cycles of continuous DE, which
       the geometry rule forbids. Legal lines give 5,120 pixels in 2,592
       cycles, 1.975 Gpixel/s.
     - medium
     - Throughput counted as output pixels per vout_de cycle over whole legal
       lines, with equal pixel counts in and out. A frame-rate figure is
       compared with the panel's 1.91 Gpixel/s.
     - test=workload.
     - fixed
   * - R7
     - The queue for line 0 was filled in the blanking after line 2,159,
       before pass 6 rewrote the gain map, so line 0 mixed two maps in every
       frame.
     - medium
     - Per-line fills, with line 0 filled at the frame start and again at
       completion (R15).
     - test=history (line 0 after a gain change).
     - fixed
   * - R8
     - A pix_rst_n pulse after an odd number of done events flips the toggle
       back, and the APB side sets a status bit and irq for an event that did
       not happen. presetn alone does the same with a toggle at 1.
     - medium
     - Toggle changes ignored while either domain is in reset and for
       4 pclk cycles after.
     - test=reset_pixel, test=reset_apb, test=reset_both (STATUS and irq
       unchanged after each reset alone).
     - fixed
   * - R9
     - A register bank clocked only by its write strobe never takes a
       synchronous reset, so irq can be unknown after power-up. Gated pixel
       banks keep old values in blanking. The reset pipeline lets a port
       accept a transfer in the first cycles of a reset.
     - medium
     - Clock gate enables forced on in reset. Port qualifiers close on the
       asynchronously asserted synchronizer output.
     - test=reset_pixel (in blanking), test=reset_apb (bus idle), and the
       four-state reset check ``scripts/reset_x_check.py`` on the RTL, the
       synthesized and the routed netlist.
     - fixed
   * - R10
     - Flush on the north edge, an SRAM clock pin is 42 to 84 um from the
       logic. Hung on a leaf, 84 um of wire gives up to 134 ps of delay and
       300 ps of slew, against 80 ps of skew.
     - medium
     - Control pins face the logic. Each SRAM is clocked by a dedicated gate at
       the pin, balanced as a sink.
     - ``scripts/check_floorplan.py`` (pin side) and the clock check
       ``scripts/clock_report.tcl`` (insertion, skew and SRAM clock-pin slew at
       each corner and mode).
     - fixed
   * - R11
     - The outline was to be sized at 33 points and ``CURVE_POINTS`` chosen
       after it. 65 points add about 1,090 um2 and give 56% utilization.
     - medium
     - ``CURVE_POINTS`` set first, the block synthesized again, then the
       outline sized.
     - ``scripts/check_floorplan.py`` (utilization of the placed scan
       netlist).
     - fixed
   * - R12
     - Lowering the leak overflows the 16-bit gain-curve input. With leak 16
       and a steady heat of 40,000 the history is near 40,000 x 2^16. After a
       change to leak 8, h' >> 8 needs 24 bits for about 1,500 frames.
     - high
     - Leak-change rule. Pass 6 shifts each history word by the difference
       of the new leak and the last one used.
     - test=history (leak change).
     - fixed
   * - R13
     - Ports open after reset while the logic behind them is still in reset.
       An APB write held in its access phase across the release of presetn
       completes while the register file is in reset and is lost. A VSYNC
       edge at the pixel input is missed.
     - high
     - Each port opens only when the last stage of the reset pipeline has
       also released.
     - test=reset_apb and test=reset_pixel (an access in the first cycle
       after each reset). test=reset_both.
     - fixed
   * - R14
     - The pixel reset asserts asynchronously into APB logic that is still
       running, so pclk flops can change in mid-cycle or go metastable.
     - high
     - The APB side takes the pixel reset through an ``irc_sync`` in pclk
       after its reset synchronizer, and the status toggles pass two stages
       more than this mask path.
     - test=reset_handshake, test=reset_pixel. Crossing check of the
       sign-off.
     - fixed
   * - R15
     - With an early first DE, the gain queue was to be flushed and refilled
       during active line 0.
     - medium
     - Per-line fills of all 64 vertical values. Line 0 is filled at the
       frame start, and again at completion only before the first DE, never
       during a line. An abandoned frame uses the old map. A first DE during
       pass 6 gives line 0 the old map and later lines the new one.
     - test=extremes (first DE at cycles 11,000 and 9,000), test=history.
     - fixed
   * - R16
     - A frame start during a multi-register curve update loads a mix of old
       and new points.
     - medium
     - CTRL.HOLD. Frame starts copy nothing while it is set.
     - test=history (HOLD across a curve update), test=registers.
     - fixed
   * - R17
     - The planned trunk on M6 and M7 hands the tree builder only its tap
       nets. The builder then balances the nets it is given and not the
       gated branches below them, and this block has 36 clock gates, 13 of
       them at the SRAMs.
     - medium
     - No trunk. The tree builder builds one tree from the south-west
       clock pin, with clock wires estimated on M5 and LVT buffers, and
       balances the clock gates as sinks. Its latency to the east end stays
       under the 350 ps cap.
     - Own clock check (insertion delay, skew and SRAM clock pins at each
       corner and mode on the routed layout).
     - fixed
   * - R18
     - The black-level enable reached the loop late, and its path was not
       timed. ``cfg_black_en`` sits by its gated leaf about 75 um from the
       loop, behind a repeater and a fan-out buffer, and the residue mask put
       the enable at the head of the whole loop. From the enable through the
       mask of ``loop_residue[0][3]``, both adders and sum1[8] to the pixel 1
       flag, arrival was near 1,190 ps plus at least 50 ps for the late
       enable, against at most about 1,201 ps without the common-leaf credit,
       about -40 ps.
     - high
     - The enable is taken out of the mask. The pixel 1 flag's D already
       carries it, so the mask uses the flag alone, and the enable enters only
       the early terms of the two tests, with about +400 ps or more on its
       paths. With the bit clear the flags load 1 at every pix_clk edge,
       which the proof with the bit clear shows.
     - ``make eco-proof`` (jobs bit_clear and pass_flag). Setup of the ECO
       layout at SS.
     - fixed
   * - R19
     - The pixel 1 flag stored clear1 in true polarity, while the scan flop has
       an inverted output only. The flag then passed an inverter that drives
       four mask inputs before the mask, and its path back to its own D,
       through the mask, both adders and sum1[8], had about +18 to +25 ps,
       and +28 to +35 ps into ``loop_residue``.
     - medium
     - The flag stores the complement, ``loop_pass``, so its inverted output
       gives clear1. The mask is one NOR2 of the two inverted outputs, in
       place of the base's inverter where there is one, and the flag's D is an
       AOI21 after sum1[8]. Estimated +52 ps to the flag and +60 ps to
       ``loop_residue``.
     - Register record of the resynthesis (``loop_pass`` kept, inverted
       output). Setup of the ECO layout at SS.
     - fixed
   * - R20
     - The budget of at most 120 filler cells does not hold. About 31
       separate places of repeaters and hold buffers, 6 groups outside the
       loop and about 13 in it make about 50 groups, 150 fillers at three
       each. A group placed inside a 22-site decap cell leaves remainders on
       both sides, up to six cells, so 50 x 6 + 168 = 468, above 400.
     - medium
     - The ECO stage places each group with its left edge on the left edge
       of a filler or decap cell that it replaces, so that it leaves one
       remainder of at most 21 sites and at most three fillers. The budget is
       150 fillers, 315 cells added in all.
     - Cells added and moved in the ECO's sign-off (frozen check and its
       goal).
     - fixed
   * - R21
     - The count check compared names and locations only, so it could not see
       an in-place resize, and its one bad case (401 fillers) never moved a
       cell.
     - medium
     - No count check of the project's own. The sign-off command's frozen
       check compares the ECO layout with the base database and gives cells
       added, removed, resized and moved, and the ECO configuration bounds
       added plus moved by a goal. Resized cells are recorded beside them.
     - Frozen check and goal of the ECO's sign-off.
     - fixed
   * - R22
     - No listed check covered the resets of the new bits. A patch that
       leaves out the pixel reset of ``cfg_black_en``, or resets it with
       presetn, passes both proofs, the register run and the ECO cases. With
       BLACK_EN set and pix_rst_n alone in mid-frame, pixel 1 of pair k at
       n = 1023 with residue 9, and base0 = 200 in pair k + 1, the handling is
       off after the reset, so t = 263, carry 1 and e = 0. The faulty RTL
       clears the residue, t = 200, carry 0 and e = 12, one output code low.
     - medium
     - ECO runs with BLACK_EN set at the minimum reset length: pix_rst_n
       alone in mid-frame followed by black and saturated pixels, presetn
       alone, both together, and a reset in each cycle of a transfer that
       copies the bit. The plan no longer counts the netlist proof as a cover
       of the two held register bits.
     - test=black_frames (reset cases). test=registers (CTRL bit 3 read
       back).
     - fixed
   * - R23
     - The plan overstated what the proof with the bit clear covers, and left
       unclear which netlist is signed off. That proof reads RTL on both
       sides, so no cell of the ECO layout is in it.
     - low
     - The plan states each proof's cover. The netlist written from the ECO
       database is the final netlist of the ECO's sign-off configuration,
       whose equivalence check compares it with the resynthesized patched
       RTL and whose RTL check with the patched RTL. The project's own proof
       compares it with the patched RTL.
     - ``make eco-proof``. Netlist proof and sign-off of the ECO layout.
     - fixed
   * - R24
     - One pixel could follow both enable values at a frame start. With a copy
       of 1 to 0 between cycles t + 4 and t + 5 of a pair, pixel 1 was tested
       with en = 1 and its residue used unmasked with en = 0, a result that
       neither value gives. This lies in the window that the specification
       leaves free, but a model could be written wrongly from its wording.
     - low
     - Removed by the fix of R18. The flag is used without the enable, so
       each pair follows the value in force in its own loop cycle, for both
       pixels and for the residues that they store and pass on. The ports
       and registers, section Meeting requests, says so.
     - test=black_frames (bit set and cleared at a frame start and in
       mid-frame).
     - fixed

   * - R25
     - A pixel output has 833 - 500 - 30 = 303 ps. If the budget counted
       from the clock pin, an east-edge output register with about 300 ps
       of insertion and 45 ps of clock to output would arrive at 345 ps and
       miss before any wire.
     - high
     - The plan states that the constraints give port delays against the
       mean clock arrival (the sign-off command's at_mean_arrival), so
       insertion cancels and only the difference from the mean counts.
     - Sign-off slack and clocks checks of the grade (port budgets,
       reference pins).
     - fixed
   * - R26
     - IR drop at 1.2 GHz was not addressed. The SRAM powers rise from 25.8
       to 31.0 mW in all, and cell power with the clock, against a limit of
       18.9 mV (3% of 0.63 V).
     - high
     - The plan quotes release 1.0's 35.5 mW and 1.43% worst rail, expects
       about 42 mW and under 2% on the same grid and bump array, and leaves
       the figure to the sign-off IR check.
     - Sign-off power and ir checks of the grade.
     - fixed
   * - R27
     - The plan did not show that release 1.0 still builds the same after
       the new settings, nor their defaults.
     - high
     - Each new setting is empty or keeps release 1.0's value by default,
       and both release 1.0 layouts are rebuilt from a clean checkout and
       their final DEFs compared by MD5 with release 1.0's.
     - Rebuild of release 1.0 after the flow changes (run record of the
       grade).
     - fixed
   * - R28
     - Every margin quoted was the layout tool's own. A gap of 20 ps to the
       sign-off timing would take the setup margin.
     - high
     - The plan quotes the sign-off and layout figures side by side
       (release 1.0: 43.5 against 37.6 ps; fast-m2: 32.9 against 23.3 ps),
       and the sign-off figures decide.
     - Sign-off slack check of the grade.
     - fixed
   * - R29
     - Fixing rows and sites fixes the core, not the pins, and the proof of
       the drop-in was not named.
     - high
     - The sign-off configuration freezes outline, pins and pin order
       against release 1.0's base layout, built beside the grade. fast-m3
       then failed on 186 pins, so the grade takes release 1.0's pins from
       a list.
     - Sign-off frozen check of the grade (failed in fast-m3, before the
       listed pins).
     - fixed
   * - R30
     - The measurement table left out the diffusion filter, the history
       curve, the SRAM paths, the ports and the crossings, and gave no
       reason for the -119.6 ps placement.
     - medium
     - The plan lists the placed paths of the final settings by unit, says
       that units not listed have no path within 50 ps, and explains the
       -119.6 ps run, which took release 1.0's netlist by a make error.
     - Placement report of fast-1, sign-off slack check.
     - fixed
   * - R31
     - Where the RVT cells come from was asserted without a log line or a
       control, and a drive-based choice of Vt would also put RVT on
       critical paths.
     - medium
     - The plan cites the placement log's kept repair, a placement with
       timing-driven mode off that kept the floorplan's RVT count, and the
       Vt of the cells on the paths within 30 ps in fast-1 (12% RVT against
       62% overall).
     - Control placement and path count of fast-1 (run record).
     - fixed
   * - R32
     - Hold in the shift mode, where a chain hop from pclk to pix_clk could
       see about 300 ps of skew, was not covered.
     - medium
     - The plan states that hold is repaired in both modes with their own
       constraints and that each chain has one clock.
     - Floorplan check (scan clocks), sign-off slack in shift at FF, the
       own scan shift check.
     - fixed
   * - R33
     - The crossing bound was not derived, and clock groups would cut it.
     - medium
     - The plan derives the bound from the held configuration and the two
       synchronizer stages, and states that each crossing has its own
       maximum delay with no clock groups or other false paths.
     - Sign-off crossings, constrained and exceptions checks; the transfer
       tests at 0.833 ns.
     - fixed
   * - R34
     - The SRAM slack was argued from release 1.0's netlist and not marked
       as an estimate, and their minimum period and pulse width were not
       checked.
     - low
     - The plan marks the SRAM figures as estimates on a typical view and
       names the sign-off pulse-width check.
     - Sign-off slack check (pulse width, SRAM paths).
     - fixed
   * - R35
     - SLVT shares were quoted on different counts.
     - low
     - The plan defines standard cells as all placed instances but taps,
       fillers, decaps and SRAMs, the count of the project's SLVT check,
       and quotes every share on it.
     - Own SLVT check of the grade and its bad case.
     - fixed
   * - R36
     - The budget table called 167 ps a sixth of the logic budget and
       counted the derate on one branch only.
     - low
     - The table counts 5% late and 5% early on branches of about 100 ps
       (10 ps) and gives 693 ps, of which 167 ps is about a fifth.
     - The plan's table.
     - fixed
   * - R37
     - The clock tree was not planned for the grade, nor its sinks.
     - low
     - The plan states the tree's settings, that every sink counts with the
       clock gates, and that the own clock script measures insertion, skew
       and slew on the routed grade.
     - Own clock check of the grade and its bad cases.
     - fixed
   * - R38
     - Reset recovery, removal and the reset length at 833 ps were absent.
     - low
     - The plan states that recovery and removal are timed at the six
       synchronizer flops and that the longest reset path becomes 42.5 ns
       against the unchanged 320 ns minimum.
     - Sign-off slack check; the bench's reset tests at 0.833 ns; the own
       reset check.
     - fixed
   * - R39
     - Views, integration notes, the base netlist proof, the starting
       utilization and CI were missing from the plan.
     - low
     - The plan lists each, with the utilization of 53.04% that the outline
       gives the grade's netlist in the floorplan check.
     - make fast-signoff from a clean checkout; CI.
     - fixed
   * - R40
     - The plan assigned about two thirds of the logic to the centre-west of
       the die by unit, the register file and its shadows (about 2,300 um2 at
       scan size) to the 2,337 um2 of rows above the history pair, about 99%,
       with no area budget per region and no placement density given.
     - high
     - The plan gives the placer's target density (0.60 of the free rows),
       the free area of each open region and the placed density in it from
       comp-3 (46 to 58% placed, 49 to 60% after the final stage, no 10 um
       bin over 62% and 74%), and says where the placer put each unit: the
       register file and shadows about half above the history pair and half
       under the gain pair.
     - comp-3's placed and final DEFs (run record); sign-off placement and
       routing checks.
     - fixed
   * - R41
     - The longest pixel wires were given as about 130 um, a lower bound,
       with no delay estimate against the 860 ps budget.
     - medium
     - The plan gives the worst path between each two units after comp-3's
       final stage with its length and slack (+38.6 ps at 3.7 um the worst,
       +263.1 ps at 197.6 um the longest of the paths within 300 ps of
       failing), and says that the input registers
       sit beside the luma unit, about 100 um from their pins, with no input
       path within 300 ps of failing.
     - Layout tool's path report of comp-3; sign-off slack and sdc checks.
     - fixed
   * - R42
     - The demand estimate scaled the blocked layers M2 to M4 by the core
       (0.795) instead of the free area (0.701), missed the far memory's read
       data among the nets that cross a pair, and none of the plan's measures
       acted at the history pair's east pin edge, which it named as the worst
       place.
     - medium
     - The plan scales M2 to M4 by the free area (M4 31.1%, measured 30.4%),
       gives a cut-line estimate over the history pair (about 450 of 850
       usable M6 tracks), and says that no measure acts at the pin edge.
       Global routing left one track of overflow there in comp-3, which
       detailed routing resolved with 0 violations; a partial blockage along
       the edge was not tried.
     - comp-3's global route (congestion report); sign-off routing check.
     - open
   * - R43
     - The bump array was clipped, not derived, the IR estimate scaled
       release 1.0's worst point from another place, VSS was not estimated,
       and 1.43% was quoted against 0.63 V instead of 0.7 V.
     - medium
     - The plan says why the package's array is kept, and estimates each
       rail at its own worst band against 0.7 V: VDD about 2.0% with the pads
       in the east band, VSS about 1.3%.
     - Sign-off power and ir checks of the derivative.
     - fixed
   * - R44
     - The derivative had no integration notes, though its die, pin places
       and bump array change.
     - medium
     - The integration notes have a section for the derivative with its
       die, pins by group, bump array and clock figures; the bump list is
       the one that the sign-off configuration holds, from the same script.
     - Sign-off frozen (pin order) and ir checks with that list.
     - fixed
   * - R45
     - The three zone memories are stacked 0.8 um apart between their halos,
       against the plan's own row rule, and do not stand flush with a core
       edge as the specification asks.
     - low
     - The plan states the departure: the rows between and beside them run on
       into open rows, so none is short, and their halos do not meet. The
       floorplan check holds them upright with pins west, clear of every
       other memory's halo, and the sign-off placement check finds every cell
       on a tapped row.
     - Floorplan check (orientation, halos apart) and its bad cases; sign-off
       placement check.
     - fixed
   * - R46
     - The window memories serve pass 5 only but face west, away from where
       the plan meant pass 5 to lie.
     - low
     - The plan states that they face west with the zone row memory as one
       stack, that pass 5's window logic is placed in the west channel beside
       them, and that no path to or from them comes within 300 ps of failing
       in comp-3.
     - Layout tool's path report of comp-3; sign-off slack check.
     - fixed
   * - R47
     - The dither unit's padding was kept without a reason, where the grade
       drops it.
     - low
     - The plan gives the reason (free sites beside the loop for a scripted
       ECO, as in release 1.0) and its cost: the loop closes with 96.1 ps to
       spare in comp-3, in the least dense region.
     - Layout tool's path report of comp-3.
     - fixed
   * - R48
     - The 6.088 um gaps between the history, gain and residue columns break
       the specification's 14 um channel rule without saying so.
     - low
     - The plan states the departure and why no row is short, and the
       floorplan check holds every two memories that do not stand back to
       back to halos that do not meet.
     - Floorplan check (halos apart), with the gain pair moved 3 um west as
       its bad case.
     - fixed
   * - R49
     - Scaling only the first pin of each group can make two groups meet.
     - low
     - The plan gives the condition and the tightest case of release 1.0's
       list (0.97 um kept); the pin script stops with a named error when two
       pins come within 0.096 um. No bad case of the script was run.
     - Sign-off frozen check (pin order) of the derivative.
     - fixed
   * - R50
     - The trial figures named no run and were not marked as estimates; the
       width left after the pin-facing channels was given as 12.2 um where
       the rules leave 12.96 um.
     - low
     - The figures name comp-1 to comp-3 and are marked as the layout tool's
       and the tree builder's estimates; the plan gives 12.96 um as the
       rules' minimum and 12.18 um as what the site grid leaves. The 52.76%
       of release 1.0 is its floorplan log's, with the base netlist.
     - The plan; the run records.
     - fixed
   * - R51
     - The frame-rate goal had no named measurement.
     - low
     - The plan names the bench's workload run for throughput, frame rate
       and latency, and the gate-level check's run of the same workload on
       the routed netlist.
     - Sign-off bench, goals and gatesim checks of the derivative.
     - fixed
   * - R52
     - The derivative's CI lane had no proof of its placed netlist.
     - low
     - ``make compact-early`` proves the placed scan netlist equal to the
       RTL before the early check; the lane took about three minutes on
       four jobs.
     - CI; the proof's bad case on the routed netlist in ``make
       compact-own``.
     - fixed
   * - R53
     - New layout settings used names of the project's where the flow has
       its own.
     - low
     - The macro script is ``MACRO_PLACEMENT_TCL``, the flow's name. Rows and
       sites stay settings of their own, as in release 1.1, because the
       flow's die and core areas are coordinates; the pin list is no set of
       pin constraints, so it keeps its name.
     - Rebuild of the derivative with the renamed setting, whose final DEF
       keeps its MD5 sum.
     - fixed

The review also recorded three points that are not faults. The clock
insertion estimate is 305 to 340 ps at SS with LVT clock cells and would miss
350 ps with RVT ones. The diffusion loop is about 200 ps a pixel at LVT and
SS, and the ECO adds about 120 ps. Static IR drop could not be estimated,
because the technology LEF gives no resistance for M8 and M9.

As built, the ECO stage makes the mask of R19 one OR2 of the two inverted
outputs, and it places the cells of R20 at the east end of fill runs. The
frozen check of release 1.0 counted 128 added cells, without fill.
