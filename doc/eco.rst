ECO revision: black-level enable
================================

The ECO revision of Quire-IRC adds one enable to the error diffusion,
BLACK_EN at CTRL bit 3. With the bit set, black pixels and colors that reach
code 1023 stop carrying residue to their neighbors. The change lands inside
the diffusion loop, which must still close in one pix_clk cycle.

The revision is built as a scripted change of the routed base database. It
adds 11 flops and about 155 other logic cells beside the registers that they
serve. No existing cell is moved, the clock tree keeps its cells and places,
and the new flops join existing clock leaves and scan chains. With the bit
clear the block behaves as the base revision, which is proved against the RTL
of the freeze commit. The ECO netlist is proved equal to the changed RTL and
signed off to the same limits as the base.

The figures of the routed base in this document come from read-only queries
of its database, as given in section `Sources of the figures`_. They
were read from the base layout before its power grid was widened. Placement
is the same in the final base, and the ECO stage finds its clock leaves and
chain links by query there, so names of leaves and links may differ from
the tables below. The plan was reviewed before the
revision was built, and the review's findings are rows R18 to R24 of the
Quire-IRC design review. The built revision and its figures are in the run
record of the ECO stage.


Function
--------

Base arithmetic
~~~~~~~~~~~~~~~

Each color of pixel x has the 15-bit product v of its 12-bit input code and
the gain, with the integer part n = v >> 4 (0 to 2,047) and the fraction
f = v mod 16. Residues are 4 bits, in units of 1/16 of an output code. The
line above contributes A = 3 eUR + 5 eU + eUL, in units of 1/256, from the
residues that pixels x + 1, x and x - 1 of the previous line stored. Each of
those terms is 0 where the previous line had no such pixel, and all are 0
on line 0 of a frame and on the first line after a reset. A is at most 135.
eL is the residue of pixel x - 1 of the same line, and 0 for x = 0. With
DITHER_EN set::

    t     = 16 f + A + 7 eL          (0 to 480)
    carry = t >> 8
    out   = min(1023, n + carry)
    e     = (t >> 4) mod 16

With DITHER_EN clear, out = min(1023, (v + 8) >> 4) and e = 0. Pixel x stores
e for the next line when x < 5120.

The change
~~~~~~~~~~

BLACK_EN is the pixel-domain shadow of CTRL bit 3, which the configuration
transfer loads at a frame start like the other fields. A pixel is black when
its three 12-bit input codes R, G and B, as sampled at the pixel input, are
all 0. With DITHER_EN and BLACK_EN set, each color of pixel x is computed as::

    A'    = 0 if pixel x is black, else A
    eL'   = 0 if pixel x is black, else eL
    t     = 16 f + A' + 7 eL'
    carry = t >> 8
    out   = min(1023, n + carry)
    e     = 0 if out = 1023, else (t >> 4) mod 16

eL is the e of pixel x - 1 as defined here, and e is what pixel x stores for
the next line. With DITHER_EN clear, or with BLACK_EN clear, the base
arithmetic applies unchanged.

Three consequences are used throughout the design. A black pixel has f = 0
and n = 0, so t = 0 and its output and residue are both 0. In the base
revision its output is already 0, because t is at most 135 + 105 = 240 < 256.
BLACK_EN therefore changes only the residues that black and saturated pixels
store and pass on, never the output of the pixel itself. With DITHER_EN clear
every residue is 0, so BLACK_EN has no effect there.

Two examples show the size of the change. A color with n = 1022, f = 15,
A = 100 and eL = 10 has t = 410, carry 1 and output 1023. The base stores and
passes on e = 9, and the ECO revision stores and passes on 0. Pixel 1 of a
pair that is black, behind a pixel 0 with e = 12 and with A = 135, has t = 219
and output 0 in both revisions. The base stores and passes on e = 13, the ECO
revision 0.

Cases that the wording leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function above already settles each of the following cases. The table
records the reading, so that the specification can say it (section
`Specification changes`_).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Reading
   * - What is tested for black
     - The three input codes of the pixel, held in the input registers. Not v
       or n. A pixel with code 1 and a gain below 0.25 has v = 0 and is not
       black. v cannot be used for the test, because the gain curve can also
       be programmed to 0.
   * - "Takes A = 0 and eL = 0"
     - Equivalent to "stores and passes on e = 0 and outputs 0", because a
       black pixel has f = n = 0 and t <= 240 even with A and eL. The design
       clears the residue of a black pixel and leaves its A and eL in the sum.
       The requirements' "the carried residue clears" means the same, whether
       read as the residue that enters the black pixel or the one that
       leaves it.
   * - Black pixel 1 behind a pixel 0 that is not black
     - Pixel 1 takes eL' = 0, so the residue of pixel 0 goes no further to the
       right. Pixel 0 still stores its own e for the line below. Pixel 1
       outputs 0 and stores and passes on 0.
   * - Black pixel 0
     - Pixel 0 outputs 0 and stores and passes on 0, so pixel 1 takes eL = 0
       whether or not it is black itself.
   * - "Output is 1023"
     - Per color, as the specification says, not per pixel as the
       requirements' "a pixel whose output is code 1023" could be read. The
       test is on out after the limit, so it holds for n + carry = 1023 exactly
       (n = 1022 with carry 1, or n = 1023 with carry 0) as well as for a
       limited value. The other colors of the pixel are unaffected.
   * - The saturated pixel's own sum
     - It takes A and eL as usual. They decide whether n = 1022 reaches 1023.
   * - "Stores"
     - The pixel's 4-bit field of the residue word is written as 0 in the
       usual write of its word. The write is never skipped, which would leave
       the residue of the line two above in the buffer.
   * - A of the pixel below a saturated or black one
     - Computed from the stored values, so the zero field contributes 0 to
       eU, eUL or eUR of the three pixels below. Their A is not forced to 0
       unless they are black themselves.
   * - Line 0 and the first line after a reset
     - A is 0 there already. The change acts only on eL and on the stores.
   * - Resets
     - The shadow takes its reset value 0 with pix_rst_n and the register
       with presetn, as the other fields do. After a pixel reset alone the
       handling is off until a frame start transfers the register. After an
       APB reset alone it stays as it was until the next copy, which loads
       the register's reset value 0 unless software writes CTRL first.
   * - DITHER_EN clear
     - No effect, since all residues are 0 and black and saturated outputs are the
       same in both revisions.
   * - A frame start that copies a new BLACK_EN
     - The new value holds from the copy on. Legal input has no DE before
       cycle 16,384, so no pixel sees both values. For pixels sampled in
       cycles 0 to 255 of a frame, which the specification already leaves
       free, each pair uses the value in force in its own loop cycle, for
       both pixels and for the residues that they store and pass on alike
       (section `The loop in the ECO revision`_).
   * - "Bit for bit" with the bit clear
     - Holds at all ports. The one difference from the base is CTRL bit 3
       itself, which the base reads as 0 after a write of 1. Base software
       writes reserved bits as 0.
   * - Shadows of CTRL bits 0 to 3
     - The specification lists bit 3 among the shadows, but the base has no
       shadow of it (the transfer drives the bit as a constant 0). The ECO
       revision adds the shadow, and the wording is corrected.
   * - "The RTL at the freeze tag"
     - The repository has no tag. RTL freeze is recorded as commit 5334db3 in
       signoff/rtl_freeze, and the proofs take the reference from that commit.
       The rtl/ files of the current tree are identical to it.
   * - Counting the 400 instances
     - Filler and decap cells that the ECO inserts count as added, which is
       the cautious reading. Cells that it removes are not limited.


The base loop
-------------

The dither unit (``u_dither``) does the error-diffusion work of stages 3 to 5
of the six-stage pixel pipeline. A pair sampled at the pixel input in cycle t is held by the stage k
registers in cycle t + k, and leaves the output registers in cycle t + 6. The
loop computes both pixels of the pair in cycle t + 4, from the stage 4
registers and the loop register. Per color c, with DITHER_EN set::

    stage 4 registers (pair in the loop)
      base0[c] = 16 f + A of pixel 0         base1[c] = same for pixel 1   (9 bits)
      whole0_stage4[c] = n mod 1024, full0_stage4[c] = (n >= 1023),
      near0_stage4[c] = (n = 1022), and the same for pixel 1

    loop cycle
      sum0 = base0 + 7 loop_residue          (9 bits)
      sum1 = base1 + 7 sum0[7:4]

    stage 5 registers
      loop_residue  <= 0 on reset or when the next pair starts a line (first3), else sum1[7:4]
      first_residue <= sum0[7:4]
      carry0_stage5 <= sum0[8]               carry1_stage5 <= sum1[8]

    after stage 5
      saturate = full | near & carry         (true exactly when out = 1023)
      out      = 1023 if saturate, else whole + carry
      residues stored for the pair = {loop_residue, first_residue} while dith_de, else 0

With DITHER_EN clear, base holds 256 v[3] and the loop register stays 0 along
a line, so that carry = v[3] and e = 0. The loop register, 4 bits of 3 colors,
is the only state of the recursion. The carry, the integer part and the
near-saturation flags are registers outside it, as the base was built to
allow for this revision.


Design
------

Black flags
~~~~~~~~~~~

The input codes exist only in the stage 1 input registers,
``u_input.in_pix0`` and ``u_input.in_pix1`` (36 bits each, loaded in every
cycle without reset). A black flag per pixel is formed there as the AND of the
36 inverted flop outputs, since the scan flops have an inverted output only.
The AND is placed where these nets already reach the multipliers of that
pixel, so that it adds short branches and no long wire. Two flops per stage
then carry the flags with the pair, as ``first2`` to ``first4`` carry the
line-start flag.

.. list-table:: Black flags with the pair (pair sampled in cycle t)
   :header-rows: 1
   :widths: 9 8 41 21 21

   * - Cycle
     - Stage
     - Base registers holding the pair
     - Pixel 0
     - Pixel 1
   * - t + 1
     - 1
     - ``u_input.in_pix0``, ``in_pix1``, ``in_de``, ``in_pair_x``
     - AND of in_pix0
     - AND of in_pix1
   * - t + 2
     - 2
     - ``u_gain_apply`` partial products, ``stage2_de``, ``u_dither.first2``
     - ``black0_stage2``
     - ``black1_stage2``
   * - t + 3
     - 3
     - ``u_gain_apply.app_pix0``, ``app_pix1``, ``app_de``,
       ``u_dither.above0``, ``above1``, ``first3``
     - ``black0_stage3``
     - ``black1_stage3``
   * - t + 4
     - 4
     - ``u_dither.base0``, ``base1``, ``whole``, ``full`` and ``near`` of
       stage 4, ``de4``, ``first4``. The loop computes the pair.
     - ``black0_stage4`` enters clear0
     - ``black1_stage4`` enters clear1
   * - t + 5
     - 5
     - ``loop_residue``, ``first_residue``, ``carry0_stage5``,
       ``carry1_stage5``, stage 5 flags, ``dith_de``
     - already applied to ``first_residue``
     - held in ``loop_pass``
   * - t + 6
     - 6
     - ``u_output.vout_*``
     -
     -

Flags of pairs with DE low are formed and ignored, since the outputs and the
stored residues of such slots are 0.

The output test
~~~~~~~~~~~~~~~

An output of 1023 is full | near & carry, per pixel and color. Full and near are
stage 4 registers, valid at the start of the loop cycle. The carry is bit 8
of the pixel's sum, which the loop itself produces. In the routed base at SS
the carry of pixel 0 (sum0[8]) arrives 752 ps after the launching edge and
that of pixel 1 (sum1[8]) 1,100 to 1,124 ps after it, against a capture
requirement near 1,200 ps. Both times include a clock latency of about
283 ps.

The two pixels are treated differently, because their carries arrive at
different times.

* Pixel 0 is tested in the loop cycle as soon as its carry is out. The result,
  clear0, selects the sum of pixel 1 computed without pixel 0's residue. That
  sum is base1 itself, which is a register, so the selection is one gate after
  the late sum bits of pixel 1, and the select arrives more than 200 ps ahead
  of them.
* Pixel 1 is tested at the end of the loop cycle, and the complement of the
  result clear1 is registered in a new flop per color, ``loop_pass``, at the
  same edge as ``loop_residue``. The loop register keeps the unmodified 4-bit
  residue. In the next cycle the residue is masked by ``loop_pass`` where it
  is used, which is at the input of the next pair's pixel 0 and at the store
  of pixel 1's residue. This is the "after the loop register" position of the
  specification's section Pixel pipeline. Only one AOI21 follows the late
  carry of pixel 1, and no gate follows it on the path into ``loop_residue``.

The recursion is then {``loop_residue``, ``loop_pass``}, 5 bits per color,
updated every cycle. No cycle is added, and the latency stays 6 cycles.

The loop in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per color c, with en the shadow ``cfg_black_en``::

    left_residue = loop_residue if loop_pass, else 0
    sum0   = base0 + 7 left_residue
    clear0 = en & (black0_stage4 | full0_stage4 | near0_stage4 & sum0[8])
    sum1   = base1 if clear0, else base1 + 7 sum0[7:4]
    clear1 = en & (black1_stage4 | full1_stage4 | near1_stage4 & sum1[8])

    loop_residue  <= 0 on reset or first3, else sum1[7:4]     (unchanged)
    loop_pass     <= ~clear1                                  (new, no reset)
    first_residue <= 0 if clear0, else sum0[7:4]
    carry0_stage5 <= sum0[8]          carry1_stage5 <= sum1[8]
    residue stored for pixel 1 = left_residue while dith_de, else 0

A black pixel 0 keeps A and eL in sum0, and its carry is 0 because
sum0 <= 240. A black pixel 1 keeps pixel 0's residue in sum1, and its carry
is 0 for the same reason. Their residues are cleared by clear0 and clear1. The
output logic after stage 5 is unchanged and gives the right out from the
right carry in all cases.

The enable enters only the two tests, as an early input beside the stage 4
flags. The pass flag is used without it, because its D already carries en, so the
enable never reaches the head of the loop. Each pair's residues then follow
the value of en in the pair's own loop cycle, for both pixels and for what
they store and pass on alike, and a copy at a frame start falls between two
pairs. After a copy of 1, the first pair tested with en = 1 is the first to
clear, and after a copy of 0 a flag written by the last pair tested with
en = 1 still masks that pair's own residue.

With en = 0 the flag loads 1 at every pix_clk edge, and from the first edge
on the equations reduce to the base loop. The flag needs no reset, because a
pixel reset clears en, after which the flag loads 1 while the loop register is
held at 0. Before the first edge after power-up, a flag at 0 masks a loop
register that powers up with any value, which acts as a base loop register
that powers up at 0. The proof with the bit clear shows that the flag loads 1
and that the loop is then the base's (section `Bit clear against the freeze
commit`_).

In the netlist the mask of each residue bit is a NOR2 of the inverted outputs
of ``loop_pass`` and ``loop_residue``, since the scan flops have an inverted
output only. Where the base has an inverter between ``loop_residue`` and the
adder, the NOR2 takes its place. The selection of sum1 is folded into the
gate that already clears ``loop_residue`` at its D pin (an AND2 or NOR2 with
the common clear of reset and first3). The gate becomes an AO21 or OAI21
whose late input is the raw sum bit and whose other inputs, keep & clear0 &
base1 bit and keep & ~clear0, are formed early. clear1 is formed as
X | Y & raw sum1[8], with X = en & (black1 | full1) | clear0 & en & near1 &
base1[8] and Y = ~clear0 & en & near1, so a single AOI21 follows the late
carry and gives the D of ``loop_pass``. The carry kept for pixel 1's output is
selected the same way, before ``carry1_stage5``. The store of pixel 1's
residue takes the mask's output in place of the loop register's.

Register bit and shadow
~~~~~~~~~~~~~~~~~~~~~~~

``u_apb_regs.reg_black_en`` is added to the CTRL register, reset to 0 by the
APB reset and loaded from apb_pwdata[3] by a CTRL write with apb_pstrb[0], as
bits 0 to 2 are. A CTRL read returns it at bit 3. ``u_cfg_xfer.cfg_black_en``
is added to the control shadows, reset to 0 by the pixel reset and loaded from
``reg_black_en`` by the copy, as the other shadows are. In the base the
transfer drives ``cfg_black_en`` as a constant 0 and the top level leaves it
open. The top level connects ``reg_black_en`` to the transfer,
``cfg_black_en`` to the dither unit, and in_pix0 and in_pix1 to the dither
unit, which forms the flags.

The crossing is the existing qualified one. The functional constraints
already bound all paths from pclk registers to ``u_cfg_xfer.cfg_*``, and the
sign-off crossing rule already covers all registers of ``u_apb_regs``, so
neither changes.

Loop timing
~~~~~~~~~~~

.. list-table:: Setup at SS in mode func (routed base, extracted parasitics)
   :header-rows: 1
   :widths: 40 14 14 32

   * - Path
     - Base arrival
     - Base slack
     - ECO revision (estimate)
   * - base0[0][3] to loop_residue[0][3] D (worst in the base loop)
     - 1,106.8 ps
     - +94.2 ps
     - about +79 ps, the clear gate becomes an AO21-class gate (+15 ps)
   * - loop_residue[0][3] to loop_residue[0][3] D
     - 1,130.4 ps
     - +96.5 ps
     - about +60 ps, residue mask (NOR2, +22 ps) and clear gate (+15 ps)
   * - loop_residue[0][3] to carry1_stage5[0] D
     - 1,123.9 ps
     - +110.6 ps
     - about +53 ps, residue mask and carry select (+36 ps)
   * - loop_residue[0][*] to loop_pass[0] D (new)
     -
     -
     - about +52 ps, residue mask and AOI21 (+36 ps) after sum1[8]
   * - loop_pass[0] to loop_pass[0] D and to loop_residue[0][*] D (new)
     -
     -
     - as from ``loop_residue``, since the flop's own output drives the mask
   * - loop_residue[0][3] to carry0_stage5[0] D
     - 752.0 ps
     - +443.2 ps
     - about +420 ps
   * - base0[0][3] to first_residue[0][3] D
     - 769.1 ps
     - +428.5 ps
     - about +330 ps, clear0 and its gate
   * - cfg_black_en to loop_pass[*] D through X (new)
     -
     -
     - about +650 ps, en at the loop near 430 ps
   * - cfg_black_en to loop_residue[*][*] D through clear0 (new)
     -
     -
     - about +400 ps, clear0 is set by sum0[8] and not by en
   * - Color 1, worst to loop_residue or loop_pass
     - 1,103.3 ps
     - +97.8 ps
     - about +60 ps
   * - Color 2, worst to loop_residue or loop_pass
     - 1,090.1 ps
     - +134.2 ps
     - about +90 ps

Arrival times count from the launching edge and include the clock latency.
The added delays are those of like cells in the same reports (AO21 36 ps,
OR2 36 ps, NOR2 22 ps at SS), and the AOI21 is taken as an AO21. The worst
path of the ECO revision is expected to run from ``loop_residue[0]`` through
its mask, the adder of pixel 0, the adder of pixel 1 and sum1[8] to the AOI21
in front of ``loop_pass[0]``, or to the carry select, at about +52 ps. On a
bit where the NOR2 takes the place of an existing inverter the mask costs
about 10 ps instead of 22 ps.

The enable leaves ``cfg_black_en`` by the shadow's own leaf, about 75 um
from the loop, and reaches it through a repeater and a fan-out buffer, near
430 ps after the edge with the shadow's clock latency. It only enters the
early terms of the two tests (en & (black | full), en & near, X and Y), which
are needed about 750 ps and 1,100 ps after the edge, and no path runs from
the enable to the head of the loop. The recursion's flops of each color share
one leaf, so the loop keeps its reconvergence credit of about 39 ps, which
the enable's paths do not have and do not need.

The block's worst base path, +45.2 ps at SS in the sign-off of the second
full pass, lies in the diffusion filter of the sequencer and is not touched.
If the ECO's timing shows the loop below +20 ps, the loop's cells are upsized
in place, within the count of section `Placement and instance count`_.


New flops
---------

Eleven flops are added, all scan flops of the kind that the base uses
(SDFHx1, LVT). Synthesis appends the register kind to each name, and the ECO
script takes the full names from the register record of the resynthesis, so
that each new flop carries the name that the proofs expect. Each flop stores
its RTL value in true polarity, as synthesis keeps it, so the inverted output
of ``loop_pass`` gives clear1. The resynthesis of the patched RTL names them
as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL name
     - Instance in the resynthesized netlist
   * - ``u_apb_regs.reg_black_en``
     - ``u_apb_regs.reg_black_en$_SDFFE_PP0P_``
   * - ``u_cfg_xfer.cfg_black_en``
     - ``u_cfg_xfer.cfg_black_en$_SDFF_PP0_``
   * - ``u_dither.black0_stage2`` to ``black0_stage4``, ``black1_stage2`` to
       ``black1_stage4``
     - the RTL name followed by ``$_DFF_P_``
   * - ``u_dither.loop_pass[0]`` to ``loop_pass[2]``
     - the RTL name followed by ``$_SDFF_PP1_``

The suffix of ``loop_pass`` reads as a synchronous set, because synthesis
maps en = 0 as one, and the flop itself has no reset. The clock leaves,
places and chains of the flops are as follows.


.. list-table::
   :header-rows: 1
   :widths: 24 12 30 12 22

   * - Flop (RTL name)
     - Clock
     - Clock net joined, with its driver
     - Sinks, base to ECO
     - Placed near (um)
   * - ``u_apb_regs.reg_black_en``
     - pclk, gated
     - ``clknet_0__11709_``, from ``clkbuf_0__11709_`` (BUFx16f) behind
       ``u_apb_regs.u_control_gate``
     - 48 to 49
     - CTRL flops (68.5, 83.5)
   * - ``u_cfg_xfer.cfg_black_en``
     - pix_clk, gated
     - ``clknet_leaf_3__11722_`` (BUFx8 at 76.4, 37.3), a leaf of
       ``u_cfg_xfer.u_control_gate``
     - 2 to 3
     - (80, 37)
   * - ``u_dither.black0_stage2``
     - pix_clk
     - ``clknet_leaf_34_pix_clk`` (BUFx8 at 78.5, 13.2)
     - 19 to 20
     - (82, 16)
   * - ``u_dither.black1_stage2``
     - pix_clk
     - ``clknet_leaf_73_pix_clk`` (BUFx8 at 140.5, 130.4)
     - 18 to 19
     - (140, 132)
   * - ``u_dither.black0_stage3``
     - pix_clk
     - ``clknet_leaf_27_pix_clk`` (BUFx8 at 102.9, 18.6)
     - 23 to 24
     - (108, 20)
   * - ``u_dither.black1_stage3``
     - pix_clk
     - ``clknet_leaf_59_pix_clk`` (BUFx8 at 156.4, 94.0)
     - 22 to 23
     - (155, 92)
   * - ``u_dither.black0_stage4``
     - pix_clk
     - ``clknet_leaf_47_pix_clk`` (BUFx8 at 154.0, 36.2)
     - 23 to 24
     - (152, 37)
   * - ``u_dither.black1_stage4``, ``u_dither.loop_pass[0]``,
       ``u_dither.loop_pass[1]``
     - pix_clk
     - ``clknet_leaf_39_pix_clk`` (BUFx8 at 153.4, 42.4), the leaf of
       ``loop_residue`` of colors 0 and 1
     - 24 to 27
     - (150, 43), (154, 42), (150, 41)
   * - ``u_dither.loop_pass[2]``
     - pix_clk
     - ``clknet_leaf_38_pix_clk`` (BUFx16f at 154.9, 62.9), the leaf of
       ``loop_residue`` of color 2
     - 37 to 38
     - (157, 46)

Each flop joins the leaf of its clock and gate nearest to its place, except
``loop_pass[2]``, which joins the leaf of the ``loop_residue`` bits of its
color. The recursion's flops of each color then share one leaf, so that their
clock paths are common up to it, which gives the loop a reconvergence credit
of about 39 ps at SS in the base. No leaf goes above the largest load that
the base gives a buffer of its size (38 sinks on a BUFx8, 64 on a BUFx16f).
The shadow sits by its leaf rather than by its load, so that its clock branch
stays short and its static output crosses the 75 um to the loop instead,
where it only meets the early terms of the tests. Each flop's scan enable
joins the nearest net of the scan_en buffer tree. The nets near the loop carry
8 to 39 pins, against the limit of 64 that the placement script checks.

Scan chains
~~~~~~~~~~~

The chains of the routed base were traced flop by flop from each scan_in
pin, through the buffers on the links, and their order equals the layout's
chain list. Each new
flop is inserted between two consecutive flops of a chain of the same clock,
at the link that adds the least wire (a detour of 4 um at most). The new
flop's scan input takes the first flop's inverted output, and the second
flop's scan input, through its hold buffers if the link has any, moves to the
new flop's output. The chain list of the ECO layout is rewritten for the scan shift check. Each
insertion flips the polarity of the bits after it, which the shift check
already follows from the list.

.. list-table::
   :header-rows: 1
   :widths: 26 9 33 32

   * - Flop
     - Chain
     - After
     - Before
   * - ``reg_black_en``
     - 6 (pclk)
     - ``u_apb_regs.irq_en[1]``
     - ``u_apb_regs.reg_leak[3]``
   * - ``cfg_black_en``
     - 7
     - ``u_cfg_xfer.cfg_gain_points[315]``
     - ``u_cfg_xfer.cfg_gain_points[287]``
   * - ``black0_stage2``
     - 7
     - ``u_luma.blue_term[8]``
     - ``u_luma.blue_term[7]``
   * - ``black0_stage3``
     - 10
     - ``u_map_seq.u_history.history_word[54]``
     - ``u_map_seq.u_history.history_word[53]``
   * - ``black0_stage4``
     - 11
     - ``u_dither.above1[2][5]``
     - ``u_dither.base1[1][0]``
   * - ``black1_stage2``
     - 11
     - ``u_gain_apply.low_product1[0][16]``
     - ``u_luma.blue_term[39]``
   * - ``black1_stage4``
     - 11
     - ``u_dither.base1[0][5]``
     - ``u_dither.carry1_stage5[1]``
   * - ``loop_pass[1]``
     - 11
     - ``u_dither.loop_residue[1][2]``
     - ``u_dither.loop_residue[1][1]``
   * - ``black1_stage3``
     - 12
     - ``u_dither.above_pairs[9]``
     - ``u_input.in_pair_x[9]``
   * - ``loop_pass[0]``
     - 12
     - ``u_dither.loop_residue[0][2]``
     - ``u_dither.carry1_stage5[0]``
   * - ``loop_pass[2]``
     - 12
     - ``u_dither.loop_residue[2][1]``
     - ``u_dither.first_residue[2][3]``

The chains grow from 700 to 701 (chain 6), 664 to 666 (7), 663 to 664 (10),
664 to 668 (11) and 663 to 666 (12). The pix_clk chains then hold 663 to 668
flops and the pclk chains 699 to 701, all below 800. No new flop ends a chain.


Placement and instance count
----------------------------

Free sites
~~~~~~~~~~

A free site is a row site covered only by a filler or decap cell, which the
ECO may remove. The table counts them in square boxes of the routed base. A
run is a stretch of adjacent free sites in one row, and a scan flop needs a
run of 25 sites (1.35 um). The logic share is the share of the box's row sites
covered by logic cells, taps excluded.

.. list-table::
   :header-rows: 1
   :widths: 25 14 10 10 10 9 22

   * - Region, box
     - Centre (um)
     - Row sites
     - Free sites
     - Runs of 25 or more
     - Logic share
     - New cells placed there
   * - Loop, 10 x 10 um
     - (153.5, 42.5)
     - 6,660
     - 3,664
     - 55
     - 45.0%
     - Loop logic, black0_stage4, black1_stage4, loop_pass, about 820 sites
   * - Loop, 20 x 20 um
     - (153.5, 42.5)
     - 22,265
     - 13,144
     - 147
     - 40.3%
     -
   * - Pixel 1 stage 4 flags, 10 x 10 um
     - (152.7, 134.4)
     - 5,940
     - 2,701
     - 31
     - 52.7%
     - Repeaters for full1 and near1, about 40 sites
   * - Pixel 0 stage 4 flags, 10 x 10 um
     - (149.0, 7.3)
     - 4,644
     - 2,611
     - 34
     - 42.2%
     - Repeaters for full0 and near0, if any
   * - Black test, pixel 0, 10 x 10 um
     - (86, 18)
     - 6,660
     - 2,377
     - 20
     - 64.3%
     - 10 cells and black0_stage2, about 100 sites
   * - Black test, pixel 1, 10 x 10 um
     - (139, 136)
     - 6,660
     - 2,595
     - 21
     - 60.5%
     - 10 cells and black1_stage2, about 100 sites
   * - Stage 3, pixel 0, 10 x 10 um
     - (108, 20)
     - 4,284
     - 1,637
     - 17
     - 60.1%
     - black0_stage3
   * - Stage 3, pixel 1, 10 x 10 um
     - (155, 92)
     - 6,660
     - 3,445
     - 53
     - 47.3%
     - black1_stage3
   * - CTRL register, 10 x 10 um
     - (68.5, 83.5)
     - 6,660
     - 2,822
     - 25
     - 57.6%
     - reg_black_en and its 6 cells, about 70 sites
   * - Shadow, 10 x 10 um
     - (80, 37)
     - 6,660
     - 2,767
     - 31
     - 57.9%
     - cfg_black_en, its load gate and a repeater

The lower density of the dither unit shows in the loop boxes, where more than
half of the row sites are free. The loop's new cells need less than a quarter
of the free sites within 5 um of the loop registers.

The pixel 1 flags and their stage 4 registers lie in the north half (y 122 to
146 um), about 85 um from the loop, because pixel 1's multipliers sit there.
Their six nets (full1 and near1 of three colors) get new branches down the
channel between the history and residue macros, where the loop also lies.
Between stage 3 and stage 4, pixel 0's flag crosses the history macros on the
upper layers, as the base's stage 3 to stage 4 nets of pixel 0 do.

Cells
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Cells
     - Count
     - Region
   * - New flops
     - 11
     - Table of new flops
   * - Black tests, 7 AND5, 2 AND4 and 1 AND2 per pixel
     - 20
     - Black test boxes
   * - CTRL bit 3 load and read-back, shadow load
     - 7
     - CTRL register, shadow
   * - Loop, 31 per color (below)
     - 93
     - Loop
   * - Loop, common to the colors: inverted en and two fan-out buffers for en
     - 3
     - Loop
   * - Repeaters on new long nets (full1 and near1, en, flag hops)
     - 16
     - Along the routes
   * - Hold buffers on new short paths and scan links (estimate)
     - 15
     - At the endpoints
   * - Logic cells added
     - 165
     -
   * - Filler and decap cells added (at most, estimate)
     - 150
     - 3 for each of about 50 groups
   * - Cells moved or resized
     - 0
     -
   * - Added and moved
     - 315
     - Limit 400

.. list-table:: Loop cells per color
   :header-rows: 1
   :widths: 75 25

   * - Function
     - Cells
   * - Mask of the 4 loop_residue bits by loop_pass (left_residue), one NOR2
       per bit, some in place of existing inverters
     - 4
   * - Pixel 0 test: en & (black0 | full0), en & near0, clear0
     - 4
   * - clear0 buffer and its inverse
     - 2
   * - Pixel 1 sum select: keep & clear0 and keep & ~clear0, a base1 term and
       the new D gate of loop_residue for each of 4 bits, the carry select
     - 11
   * - Masks at the D pins of first_residue
     - 4
   * - Pixel 1 test: en & (black1 | full1), en & near1, X, Y, and the AOI21
       that gives the D of loop_pass
     - 6

The ECO removes the 12 clear gates at the D pins of ``loop_residue`` and up
to 15 inverters (8 at the D pins of ``first_residue``, the rest between
``loop_residue`` and the adders), whose replacements are counted above.
Removed cells are not limited. No logic, tap or clock cell of the base
moves.

The new cells are placed in about 50 groups: about 13 in the loop, 6 at the
black tests, the CTRL register and the shadow, and about 31 separate places
of repeaters and hold buffers. The ECO stage places each group as one abutted
run in one row, whose left edge is the left edge of a filler or decap cell
that it replaces. The group then covers whole filler and decap cells up to
the last one, which it covers in part or not at all, and leaves one remainder
of at most 21 sites on its right. That remainder takes at most three filler
cells (the widths are 22, 14, 10, 6, 4, 2 and 1 sites), so the groups add at
most 150 filler cells. A group is never placed inside a filler or decap cell
with free sites on both sides, which could leave up to six cells. A group
that does not fit one free run is split, and each part counts as a group.

A cell of the base whose master or orientation changes, as in an in-place
resize, counts as moved, which is the cautious reading of the requirements'
count. Timing repair and the upsizing of loop cells share the margin of
about 85.


Building the revision
---------------------

The base RTL and scripts stay as they are, so that the build reproduces the
base database. The ECO adds the following, each under make.

* Two patches in eco/, one with the changes to ``irc_apb_regs``,
  ``irc_cfg_xfer``, ``irc_dither`` and ``quire_irc`` and one with those to
  the reference model and the testbench. The build applies them to copies
  under build/eco/ and fails if one does not apply cleanly.
* Synthesis of the patched copy with the project's synthesis script and
  settings, which keep register names and polarity.
* An ECO stage of the layout flow on a copy of the routed base database. It
  takes the full names of the new flops from the register record of the
  resynthesis, creates the cells and flops, connects them as in section
  `Design`_, removes the clear gates and inverters that section `Cells`_
  lists, and joins the clock leaves and scan chains of the tables. It places
  each group on free runs near its pins, with all base cells fixed and its
  left edge on the edge of a filler or decap cell (section `Cells`_), removes
  the filler and decap cells under the new cells, routes the new and changed
  nets incrementally, refills the remainders, repairs hold on the new paths
  only in both modes, and writes the database, DEF, netlist, chain list and
  parasitics.
* A separate sign-off configuration with the same locked limits, the
  patched design and the ECO's netlists and layout, and a [frozen] table
  (section `Proofs and sign-off`_).
* The count comes from the sign-off command's frozen check, which compares
  the ECO layout with the base database and gives the cells added, removed,
  resized and moved, filler and decap cells included. The ECO configuration
  bounds added plus moved cells at 400 with a goal, and the run record lists
  all four figures.


Proofs and sign-off
-------------------

Bit clear against the freeze commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference is the RTL of commit 5334db3, which signoff/rtl_freeze names,
taken from that commit and not from the working tree. The implementation is
the RTL patch applied to a copy of the sources, as the build applies it, with
CTRL bit 3 and its shadow held at the base's constant 0. The held copy deletes
the assignments of ``reg_black_en`` and ``cfg_black_en`` and drives each with
0, and the proof fails unless exactly those lines change. Each side is read
through synthesis, as the project's netlist proofs read it. The reference is
written from the frozen RTL, and the held copy is synthesized with the
project's script. Both clocks are listed, scan_en is held at 0 and the scan
outputs are removed.

With the bit clear the pass flags still reach compared points, and a flag
that powers up at 0 gives a state that the frozen design, with its registers
paired by name, does not have. A single job with the flags left free ended
without an answer after 7 minutes, and after 17 minutes with the pixel reset
named as well, so the proof is made in two jobs.

* bit_clear compares the held copy, with each pass flag replaced by 1 where it
  is used, with the frozen RTL. All output ports and the next state of every
  register of the reference are compared, the whole loop included. The six
  black flags are left unread.
* pass_flag compares the held copy with a reference of the same copy in
  which the pass flags load 1. It shows that they load 1 at every pix_clk edge
  while the bit is clear.

Together the jobs show that the revision with the bit clear acts as the
frozen RTL cycle for cycle at every port from the first pix_clk edge on,
which is the cycle-exact proof against the frozen RTL that the requirements
ask for. Before that edge a pass flag at 0 acts as a base loop register that
powers up at 0 (section `The loop in the ECO revision`_). The checker runs
with registers free, as in the project's netlist proof, and is guided by the
register names and the synthesis stages. Before the jobs run, the proof checks
that every register of the frozen design keeps its name, fate and polarity in
the synthesis of both copies, so that each has its namesake in the netlists,
and it fails if one does not.

``make eco-proof`` runs the proof into build/eco_proof/, and only a proof of
both jobs passes. A difference or an undecided job fails. ``make
eco-proof-bad`` applies tests/cases/eco_bit_clear_bad.sed to the patched copy
before the bit is held. The edit leaves the enable out of both pixels' tests,
so that black and saturated pixels clear residues with the bit clear, and the
target passes only when both jobs find a difference.

.. list-table:: Runs of the proof
   :header-rows: 1
   :widths: 30 42 28

   * - Run
     - Result
     - Wall time, 4 threads
   * - ``make eco-proof``
     - bit_clear and pass_flag proved
     - 53 s: three syntheses of 6 to 7 s, jobs of 16 s each
   * - ``make eco-proof-bad``
     - a difference in both jobs, at the residue buffer's write data, with
       the edit changing 2 lines
     - 91 s: jobs of 31 s and 35 s

The proof reads RTL on both sides, so no cell of the ECO layout is in it.
The two register bits that it holds at 0 are covered by the testbench's
register and reset runs (section `Testbench`_). The netlist proof below
compares netlists with the patched RTL and cannot find a fault of that RTL.

ECO netlist against the changed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist written from the ECO database is the final netlist of the ECO's
sign-off configuration. The sign-off's equivalence check compares it with
the resynthesized patched RTL, and its RTL check with the patched RTL. The
project's own proof compares it with the patched RTL, in the same kind of job
as the base's netlist proof (scan_en held at 0, scan outputs removed, both
clocks), with the resynthesis guiding the search. All registers pair by name,
the 11 new ones included. Each output and each register's next state must be
proved, and an undecided point fails. The proof is seen to fail once on a
copy of the ECO netlist in which the select of one carry select gate is
inverted.

Sign-off
~~~~~~~~

The ECO's sign-off configuration runs the full sign-off to the same limits,
in both modes and at the three corners. Its equivalence check takes the
resynthesized netlist and its RTL check the patched RTL. Its [frozen] table
starts from the base's final DEF and keeps the clock tree, the pins, their
order and the outline. The 11 new sinks on existing leaves are listed as
exceptions, with the reason that the requirements let new flops join existing
clock leaves. Placement is not kept, because the ECO removes cells, and the
goal on the frozen check's figures holds added and moved instances to 400.
The configuration's own fault takes the black flag from the scaled values
instead of the input codes, which test=black_level must catch. The project's
own checks run again on the ECO layout: the clock insertion and skew, the
scan shift through all chains, the four-state reset check and the SLVT share.
The floorplan and scan-rule check of the placed design is not run again,
because the ECO keeps the floorplan, which the frozen check holds.

Testbench
~~~~~~~~~

The patched reference model implements the function of section `The
change`_. The register run (test=registers) expects CTRL bit 3 to read back.
The runs test=black_level, test=black_frames and test=black_off cover the
cases below with DITHER_EN and BLACK_EN set, each on both pixels of a pair
and on each color, and repeat frames with BLACK_EN clear and with DITHER_EN
clear, which must match the base model. The run test=black_frames also covers the
resets of the new bits, at the minimum reset length of the specification,
because the bench holds at most twelve runs. The other runs keep COMP_EN
clear, so every gain there is unity. The run test=black_level therefore ends
with one legal frame whose blanking sequence sets zone columns 0 and 1 of row
0 to a gain of 512 and columns 2 and 3 to 16383. Frames over those columns
then cover the two cases that need such gains: codes 1 to 3 whose product is
0, which must still take their residues, and n over 1023. The run fails if
the map does not hold these gains, or if either case occurs fewer than 100
times in the reference model.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Expected
   * - Pixel 0 black, pixel 1 not
     - out0 = 0, pixel 0 stores 0, pixel 1 takes eL = 0
   * - Pixel 1 black, pixel 0 not
     - Pixel 0 stores its own e, out1 = 0, pixel 1 stores 0, next pair's
       pixel 0 takes eL = 0
   * - Code 1 with gain below 0.25
     - v = 0 but not black, residues as in the base
   * - n = 1022 with carry 1, and with carry 0
     - 1023 with e = 0, and 1022 with e from the base arithmetic
   * - n >= 1023
     - 1023 with e = 0
   * - One color at 1023
     - Only that color stores and passes on 0
   * - Black or saturated pixels on line 0 and on the last pair of a line
     - As above, with A = 0 and the next line's first pixel at eL = 0
   * - BLACK_EN written with HOLD set, and across a missed transfer
     - No change until a frame start transfers it
   * - BLACK_EN set, pix_rst_n alone in mid-frame, then black and saturated
       pixels (for example pixel 1 of pair k at n = 1023 with residue 9 and
       base0 = 200 in pair k + 1)
     - Handling off until a frame start transfers the register (t = 263,
       carry 1, e = 0 for pixel 0 of pair k + 1), then on again
   * - BLACK_EN set, presetn alone in mid-frame
     - Handling stays on until the next copy, which loads 0 unless CTRL is
       written first
   * - BLACK_EN set, both resets together
     - Handling off from the reset until a copy after CTRL is written again
   * - A reset in each cycle of a transfer that copies BLACK_EN = 1
     - The shadow ends at 0 after pix_rst_n, and at its old or its new value
       after presetn, as the other shadows do


Specification changes
---------------------

The Quire-IRC specification and the Quire-IRC ports and registers need the
following text for the ECO revision. Each change keeps the base revision
described as it is.

Quire-IRC specification, section Pixel pipeline. In the table, the work of
stage 1 becomes::

    Input registers. The gain pair for this position is taken from the gain
    interpolation. In the ECO revision the black flag of each pixel is formed
    from the codes held here.

The paragraph below the table becomes::

    The residue carried from pair to pair is the one recursion in the path, and it
    must close in one cycle because pipelining it changes the output. In the base
    revision only the residue's 4 bits of each color close the loop, and the carry
    into the integer part and the saturation are resolved after the loop register.
    The base RTL keeps the integer part, the carry and the near-saturation flags of
    each color as named signals outside the loop register, where the black-level
    change of the ECO revision attaches (section `ECO design-in`_). In the ECO
    revision the test for an output of 1023 is made in stage 5 as well. That of
    pixel 0 selects the sum of pixel 1 in the same cycle. That of pixel 1 is
    registered as one pass flag per color beside the loop register and applied
    where the residue is next used. The loop then holds 5 bits per color and still
    closes in one cycle.

Quire-IRC specification, section Error diffusion. The last paragraph, which
begins "In the base revision the black-level bit of CTRL is reserved",
becomes::

    In the base revision the black-level bit of CTRL is reserved and has no
    effect. The ECO revision uses it as BLACK_EN, whose value in force is the
    shadow that the configuration transfer loads at a frame start. A pixel is
    black when its three input codes R, G and B, as sampled at the pixel input,
    are all 0. The test is made on the codes and not on v, so a pixel with a
    nonzero code whose product with the gain is below one output step is not
    black. With DITHER_EN and BLACK_EN set, each color of pixel x is computed
    as::

        A'    = 0 if pixel x is black, else A
        eL'   = 0 if pixel x is black, else eL
        t     = 16 f + A' + 7 eL'
        carry = t >> 8
        out   = min(1023, n + carry)
        e     = 0 if out = 1023, else (t >> 4) mod 16

    eL is the residue e of pixel x - 1 as given here, and e is the residue
    that pixel x stores for the next line. A color whose output is 1023,
    whether reached exactly or by the limit, therefore writes 0 into its field
    of the line buffer and passes 0 to the pixel on its right. The other colors
    of the pixel are not affected, and the pixels below take their A from the
    stored values as usual. Pixel 1 of a pair that is black takes no residue
    from pixel 0, while pixel 0 still stores its own. A black pixel has f = 0
    and n = 0, so its output and its residue are 0. Its output is also 0 in
    the base revision, because t is then at most 135 + 105 = 240.

    With DITHER_EN clear every residue is already 0, and BLACK_EN has no
    effect. With BLACK_EN clear the output is that of the base revision bit
    for bit.

Quire-IRC specification, section Configuration transfer. In the first
sentence, "(CTRL bits 0 to 3, DECAY, the three weights, LEAK and both
curves)" becomes::

    (CTRL bits 0 to 2, and bit 3 in the ECO revision, DECAY, the three
    weights, LEAK and both curves)

Quire-IRC specification, section ECO design-in. A paragraph is added after
the first one::

    In the ECO revision the black flag of each pixel is formed from its input
    codes in stage 1 and travels with the pair to stage 4. The test for an
    output of 1023 uses the stage 4 flags and the carry of each pixel's sum.
    For pixel 0 it is made within the loop cycle and selects the sum of pixel
    1 without pixel 0's residue. For pixel 1 it is held in one pass flag per
    color beside the loop register and applied where the next pair and the
    line buffer take the residue. BLACK_EN enters only the two tests, so that
    each pair follows the value in force in its own loop cycle. With the bit
    clear the pass flags load 1 at every pix_clk edge, and the revision acts
    as the base revision from the first edge on. The revision, its layout
    change and its proofs are given in ECO revision: black-level enable.

In the last paragraph of the same section, "proved equivalent to the RTL at
the freeze tag" becomes::

    proved equivalent to the RTL of the freeze commit, 5334db3, which
    signoff/rtl_freeze records

Quire-IRC ports and registers, section Register map. "CTRL bits 0 to 3,
DECAY, the weights, LEAK and the curve points are programming registers."
becomes::

    CTRL bits 0 to 2, and bit 3 in the ECO revision, DECAY, the weights, LEAK
    and the curve points are programming registers.

Quire-IRC ports and registers, section CTRL (0x004). The row of bit 3
becomes::

       * - 3
         - BLACK_EN
         - RW (RO in the base revision)
         - 0
         - Black-level handling of the error diffusion, as given in the
           Quire-IRC specification, section Error diffusion. In the base
           revision the bit is reserved, reads 0 and ignores writes.

and a paragraph follows the table::

    ID is the same in both revisions. Software tells them apart by writing 1
    to BLACK_EN and reading CTRL back, which returns 0 for the bit in the base
    revision. To probe without effect, software sets HOLD in the same write
    and then writes CTRL with HOLD clear and the intended BLACK_EN.

Quire-IRC ports and registers, section Meeting requests, entry First DE and
the blanking sequence. After "may use the enables of CTRL from before or after
the copy." add::

    Both pixels of a pair use the same value of BLACK_EN, for the residues that
    they store and pass on alike.


Sources of the figures
----------------------

The figures of the routed base come from queries made for this plan on the
database in build/layout (final.odb, with final.spef for timing), which the
layout flow builds from the frozen RTL and the current scripts. These are the
scripts of the second full pass, and the layout flow's setup figure after
fill, +40.3 ps at SS, is the one that run recorded. The queries read the
database and wrote nothing into it.

* Timing is the layout tool's static timing at SS in mode func, with the
  functional constraints (derates of 5% and 30 ps of setup uncertainty),
  propagated clocks and the extracted parasitics. The fast corner and mode
  shift were not timed for this plan.
* Clock nets, their drivers and sink counts, and the ICG outputs were read
  from each flop's clock pin in the database.
* The chains were traced pin by pin from scan_in through the buffers on the
  links, and
  their order was compared with the layout's chain list.
* Free sites were counted from the rows and the placed cells of the database.

The ECO's delays, cell counts and filler count are estimates, made from cell
delays and widths of the same database and the kit's LEF. The ECO stage, its
timing and the netlist proof have not been run.

The patched RTL was synthesized with the project's script and the settings of
``make synth`` (4 threads) into build/eco_rtl/synth. It gave 39,826 standard
cells and 10,738 registers, against 39,341 and 10,727 for the frozen RTL in
the same run of the script, and kept the names of all 11 new registers. The
difference of 485 cells includes the restructuring of unchanged logic by a
flat synthesis, so it is not the count of the layout change, which copies
only the cones of the changed registers. The proof with the bit clear was
run as given in section `Bit clear against the freeze commit`_.
