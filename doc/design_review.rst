Quire-IRC design review
=======================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it: area and pins against the floorplan,
budgets across boundaries and corners, the clock and power plans, and the
hazards of the design. Rows R1 to R11 come from the review of the first
architecture. Rows R12 to R17 come from the reviews of the changed
architecture, and each of their fixes is now part of the Quire-IRC
specification. Rows R18 to R24 come from the review of the ECO revision's
plan, and their fixes are part of ECO revision: black-level enable.

Status "fixed" means that the specification, or for rows R18 to R24 the ECO
plan, carries the fix. Whether a covering test passes is recorded with the
runs, not here. A cover marked "open" is a test or script that does not exist
yet.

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
       layout at SS (open).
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
       output). Setup of the ECO layout at SS (open).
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
       goal) (open).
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
     - Frozen check and goal of the ECO's sign-off (open).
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
     - ``make eco-proof``. Netlist proof and sign-off of the ECO layout
       (open).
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

The review also recorded three points that are not faults. The clock
insertion estimate is 305 to 340 ps at SS with LVT clock cells and would miss
350 ps with RVT ones. The diffusion loop is about 200 ps a pixel at LVT and
SS, and the ECO adds about 120 ps. Static IR drop could not be estimated,
because the technology LEF gives no resistance for M8 and M9.
