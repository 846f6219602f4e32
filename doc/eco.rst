ECO revision: black-level enable
================================

The ECO revision of Quire-IRC adds one enable to the error diffusion,
BLACK_EN at CTRL bit 3. With the bit set, black pixels and colors that reach
code 1023 stop carrying residue to their neighbors. The change lands inside
the diffusion loop, which still closes in one pix_clk cycle, and the latency
stays 6 cycles.

The revision is a scripted change of the routed base database. In rel-1.0
it adds 11 scan flops and 117 other cells, removes 13 that the change leaves
without loads, and, apart from fill, moves or resizes no cell of the base.
From the mended RTL (rec-m1) it adds 11 scan flops and 119 other cells and
removes 13.
The new flops join existing clock leaves and scan chains. With the bit clear
the revision is proved to act as the RTL of the freeze commit, and the ECO
netlist is proved equal to the changed RTL and signed off to the same limits
as the base.

The plan was reviewed before the revision was built (rows R18 to R24 of the
Quire-IRC design review). Figures called the plan's come from queries of the
second full pass's routed base at SS, and the others from these runs.

======== ======== ==========================================================
Run      Commit   Record
======== ======== ==========================================================
eco-1    6e8dc54  ECO stage on the routed base (partial sign-off)
eco-2    30c03f0  ECO revision, first whole sign-off run
rel-1.0  4861065  Release 1.0 (both revisions with the release bars)
rec-m1   d065927  Whole sign-off run of both revisions from the mended RTL
======== ======== ==========================================================


Function
--------

The change
~~~~~~~~~~

Each color of pixel x has the 15-bit product v of its 12-bit input code and
the gain, with the integer part n = v >> 4 and the fraction f = v mod 16.
Residues are 4 bits, in units of 1/16 of an output code. A = 3 eUR + 5 eU +
eUL (at most 135, in units of 1/256) comes from the residues that pixels
x + 1, x and x - 1 of the line above stored, within the length Lp that the
Quire-IRC specification, section Error diffusion, gives the line above. eL is
the residue of pixel x - 1 of the same line, and 0 for x = 0.

BLACK_EN is the pixel-domain shadow of CTRL bit 3, which the configuration
transfer loads at a frame start like the other fields. A pixel is black when
its three 12-bit input codes R, G and B, as sampled at the pixel input, are
all 0. With DITHER_EN and BLACK_EN set, each color of pixel x is computed
as::

    A'    = 0 if pixel x is black, else A
    eL'   = 0 if pixel x is black, else eL
    t     = 16 f + A' + 7 eL'
    carry = t >> 8
    out   = min(1023, n + carry)
    e     = 0 if out = 1023, else (t >> 4) mod 16

eL is the e of pixel x - 1 as defined here, and e is what pixel x stores for
the next line. With DITHER_EN clear, or with BLACK_EN clear, the base
arithmetic of the Quire-IRC specification, section Error diffusion, applies
unchanged.

A black pixel has f = 0 and n = 0, so t is at most 135 + 105 = 240 < 256 even
with A and eL, and its output is 0 in both revisions. BLACK_EN therefore
changes only the residues that black and saturated pixels store and pass on,
never the output of the pixel itself. For example, a color with n = 1022,
f = 15, A = 100 and eL = 10 has t = 410, carry 1 and output 1023, and stores
and passes on e = 9 in the base and 0 in the ECO revision.

Cases that the wording leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function above already settles each of the following cases. The table
records the reading, so that the specification can say it (section
`Specification changes`_), and the testbench covers each case.

============================== ===============================================
Case                           Reading
============================== ===============================================
What is tested for black       The input codes, not v, because the gain
                               curve can be programmed to 0. Code 1 with a
                               gain below 0.25 has v = 0 and is not black.
"Output is 1023"               Per color, after the limit, so n = 1022 with
                               carry 1 and n >= 1023 both count. The other
                               colors are unaffected, and the saturated
                               color's own sum takes A and eL as usual.
"Stores"                       The field is written as 0 in the usual write
                               of its word, never skipped, which would leave
                               the residue of the line two above. Pixels
                               below take A from the stored values.
Resets                         After pix_rst_n alone the handling is off
                               until a frame start transfers the register.
                               After presetn alone it stays until the next
                               copy, which loads 0 unless CTRL is written.
A copy of a new BLACK_EN       It holds from the copy on. Legal input has no
                               DE before cycle 16,384. In cycles 0 to 255,
                               which the specification leaves free, each pair
                               uses the value of its own loop cycle.
"Bit for bit" with the bit     Holds at all ports. CTRL bit 3 reads back,
clear                          where the base reads 0. The base has no shadow
                               of bit 3 and drives it as a constant 0.
============================== ===============================================


Design
------

The base loop is given in Closing the diffusion loop, section Structure. Its
only state is the 4-bit ``loop_residue`` of each color. base0 and base1
(16 f + A of each pixel), the integer part, the flags full (n >= 1023) and
near (n = 1022), and the carries are registers outside it, as the base was
built to allow.

An output of 1023 is full | near & carry, and the carry is bit 8 of the
pixel's sum, which the loop produces. In the plan's queries the carry of
pixel 0 arrived 752 ps after the launching edge and that of pixel 1 1,100 to
1,124 ps after it, against a capture requirement near 1,200 ps. Pixel 0 is
therefore tested within the loop cycle, and its result clear0 selects base1,
the sum of pixel 1 without pixel 0's residue. The complement of pixel 1's
result is registered in a new flop per color, ``loop_pass``, while
``loop_residue`` keeps the unmasked residue, which is masked where it is next
used. Per color, with en the shadow ``cfg_black_en``::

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

A black pixel's carry is 0 because its sum is at most 240, so the output
logic after stage 5 is unchanged. The recursion is {``loop_residue``,
``loop_pass``}, 5 bits per color, and no cycle is added.

The enable enters only the two tests, as an early input beside the stage 4
flags. The pass flag is used without it, since its D already carries en, so
the enable never reaches the head of the loop, and each pair follows the
value of en in its own loop cycle. With en = 0 the flag loads 1 at every
pix_clk edge, and from the first edge on the loop is the base's. The flag
needs no reset, because a pixel reset clears en. Before the first edge after
power-up, a flag at 0 acts as a base loop register that powers up at 0. In
the netlist the mask of a residue bit is one gate on the inverted outputs of
``loop_pass`` and ``loop_residue``, and one gate follows the late carry of
pixel 1. The recursion's flops of each color share one clock leaf.

The black flag of each pixel is the AND of the 36 inverted outputs of its
input register, ``u_input.in_pix0`` or ``in_pix1``, in gates of up to five
inputs beside it. ``black0_stage2`` to ``black0_stage4`` and
``black1_stage2`` to ``black1_stage4`` carry the flags with the pair to
stage 4, as ``first2`` to ``first4`` carry the line-start flag.
``u_apb_regs.reg_black_en`` is reset by presetn, loaded from apb_pwdata[3]
by a CTRL write with apb_pstrb[0] and read at bit 3.
``u_cfg_xfer.cfg_black_en`` is reset by pix_rst_n and loaded by the copy
through the existing qualified crossing, as the other control shadows are.


Placement and instance count
----------------------------

The 11 new flops are scan flops of the base's kind (SDFHx1, LVT) that store
their RTL value in true polarity, ``reg_black_en`` on pclk and the others on
pix_clk. Each takes the name that synthesis of the patched RTL gives it (for
example ``u_dither.loop_pass[0]$_SDFF_PP1_``), read from that synthesis's
register record. The ECO stage works on a copy of the routed base database
and finds every object by query. It connects the new cells as section
`Design`_ gives, removes the gates left without loads (the 12 clear gates of
``loop_residue`` and one inverter in eco-1), and follows these rules.

* Each flop joins the nearest leaf of the clock and clock gate of a
  neighboring register in the RTL. The shadow takes the leaf nearest the
  loop, and ``loop_pass`` the leaf of the ``loop_residue`` bits of its color.
  No leaf takes more sinks than the base gives any leaf of the same buffer.
* Each flop enters the scan link of a chain of its own clock that adds the
  least wire, between two flops, so that no chain gains a new end. The chains
  traced from each scan_in pin must equal the base's chain list, and the
  stage writes the new list for the scan shift check.
* Logic cells go to the centre of their pins and flops stay by their leaves.
  Each cell then takes free sites at the east end of the nearest run of fill
  cells, with every base cell locked. Fill is removed first and laid again
  from the west end of each gap, so the base's fill west of the new cells
  comes back as it was.
* The new and changed nets are routed incrementally. Timing repair works on
  them alone, with everything else held, and repairs hold in both modes. The
  base's finishing stage then writes the database, netlist and parasitics.

The dither unit was placed at lower density in the base to leave room
beside the loop. In eco-1 the flops joined their links with 0 to 12.5 um of
added wire, and repair added 11 hold buffers and one slew buffer.

The count is the sign-off command's frozen check, which compares the ECO
layout with the base database and counts cells apart from fill. A goal
bounds added plus moved cells at 400, and removed cells are not limited.

================================== ====================================== =========
Count                              Result                                 Run
================================== ====================================== =========
Frozen check                       130 added, 0 moved, 13 removed,        rec-m1
                                   0 resized
Stage log, fill included           146 added, 0 moved, 154 removed,       rec-m1
                                   26 resized
================================== ====================================== =========

With fill counted as added and resized cells as moved, which is the cautious
reading of the requirements, the change is 172 instances in rec-m1 (171 in
eco-1), still within 400. In rec-m1 the change added 116 cells and repair 14
(13 hold buffers and one slew buffer).


Building the revision
---------------------

The base RTL and scripts stay as they are, so the build reproduces the base
database. Three patches in eco/ (specification, RTL, and the reference model
with the testbench) are applied exactly to a copy under build/eco/, which is
synthesized with the project's script and settings. The ECO stage and the
hand-off views follow. The patched RTL synthesizes to 39,657 cells against
the base's 39,408 (rec-m1, from the mended RTL), a difference that includes
restructuring of unchanged logic and is not the layout change.


Proofs and sign-off
-------------------

Bit clear against the freeze commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repository has no freeze tag. The reference is the RTL taken from
commit 682a3b2, which signoff/rtl_freeze records as RTL freeze and whose
rtl/ files equal those of the current tree. Its RTL differs from that of the
first freeze, commit 5334db3, only in ``irc_cfg_xfer.sv``, whose configuration
transfer was mended after it. The implementation is the
patched copy with the assignments of ``reg_black_en`` and ``cfg_black_en``
replaced by the base's constant 0, and the proof fails unless exactly those
lines change. Both sides are read through synthesis, with scan_en held at 0.
The proof fails unless every register of the frozen design keeps its name,
fate and polarity in both syntheses, and then runs two jobs.

* bit_clear compares the held copy, with each pass flag replaced by 1 where
  it is used, with the frozen RTL, at every output and every register's next
  state, the whole loop included.
* pass_flag compares the held copy with a copy in which the pass flags load
  1, and shows that they load 1 at every pix_clk edge while the bit is clear.

Together they show that the revision with the bit clear acts as the frozen
RTL cycle for cycle at every port from the first pix_clk edge on.
``make eco-proof`` fails unless both jobs prove. ``make eco-proof-bad``
applies tests/cases/eco_bit_clear_bad.sed, which leaves the enable out of
both pixels' tests, and passes only when both jobs find a difference.

ECO netlist against the changed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist written from the ECO database is the final netlist of the ECO's
sign-off. ``make eco-equiv`` proves it equal to the patched RTL in the same
kind of job as the base's netlist proof, with the resynthesis guiding the
search. All registers pair by name, the 11 new ones included, and an
undecided point fails. ``make eco-equiv-bad`` turns the carry select gate of
color 0 from an AND-OR into an OR-AND gate in a copy of the netlist, and
passes only when the proof finds the difference.

Sign-off
~~~~~~~~

The ECO's sign-off configuration runs the full sign-off to the same limits,
in both modes and at the three corners. Its equivalence check takes the
resynthesized netlist, and its RTL check the patched RTL. Its [frozen] table
starts from the base's final DEF and keeps the clock tree, the pins, their
order and the outline, with the 11 new sinks as exceptions, which the
requirements allow. Placement is not kept, because the ECO removes cells.
The configuration's own fault takes the black flag from the scaled values,
and test=black_level must catch it. The project's own clock, scan shift,
reset and SLVT checks run again on the ECO layout.

Testbench
~~~~~~~~~

The patched reference model implements section `The change`_, and
test=registers expects CTRL bit 3 to read back. test=black_level,
test=black_frames and test=black_off cover the cases of section
`Cases that the wording leaves open`_ on both pixels and each color, and
repeat frames with BLACK_EN clear and with DITHER_EN clear against the base
model. test=black_frames also resets the new bits at the specification's
minimum reset length (each reset alone in mid-frame, both together, and a
reset in each cycle of a transfer that copies the bit). The other runs keep
every gain at unity, so test=black_level ends with a legal frame whose
blanking sequence sets gains of 512 and 16383 on zone row 0. It fails unless
codes 1 to 3 with a zero product and n over 1023 each occur at least 100
times in the reference model.

Results
~~~~~~~

Every proof and bad case of the table passed again in eco-2, rel-1.0 and,
from the mended RTL, rec-m1. The rows that name rec-m1 come from that run;
the others were not measured again on the mended RTL. The other targets of
both revisions are in the README.

========================================== ================================ ========
Check                                      Result                           Run
========================================== ================================ ========
Patched RTL, bit clear, against 682a3b2    proved (18 s and 17 s a job)     rec-m1
The same with the enable out of the tests  difference in both jobs (39 s)   rec-m1
ECO netlist against the patched RTL        proved                           rec-m1
The same with the carry select changed     difference                       rec-m1
Frozen check and its goal                  pass, 130 added, 0 moved         rec-m1
Setup at SS, func (block worst)            +37.6 ps (base +37.6 ps)         rec-m1
Setup at SS, loop worst (flow's report)    +40.1 ps (base +95.9 ps)         eco-1
Hold, worst corner (FF)                    +8.9 ps (base +8.9 ps)           rec-m1
Bench, gate-level runs, faults             16 of 16, 24 of 24, 1 of 1       rec-m1
Scan shift, 16 chains of 664 to 721 flops  0 wrong bits                     rec-m1
Verdict                                    SIGNOFF PASS quire_irc-eco       eco-2,
                                                                            rel-1.0,
                                                                            rec-m1
========================================== ================================ ========

The block's worst setup path runs from ``u_input.in_pix0[12]`` to
``u_luma.green_term[23]``, because the input registers also drive the black
tests. The loop's worst runs from ``loop_pass[1]`` through the mask, both
additions and the carry select to ``carry1_stage5[1]``. In eco-1 five
scratch mutations of the enable's resets each failed test=black_frames.

Known weaknesses
~~~~~~~~~~~~~~~~

* The proof with the bit clear reads RTL on both sides, so no cell of the
  ECO layout is in it, and the two bits that it holds at 0 are covered only
  by the testbench's register and reset runs.
* The ECO bench reaches gains away from unity on zone row 0 only, so
  blending between rows at those gains is not exercised. Its case counts come
  from the reference model, so they show that the stimulus holds the cases,
  not that a second model agrees.
* The sign-off command's RTL check leaves 259 of the ECO's 10,751 registers
  to 64 random runs of 20,000 cycles and says that it is not a full proof
  (rel-1.0). The project's own proof of the ECO netlist is full.
* The two surviving mutants are the base's (``irc_gain_interp.sv:146``, and
  ``irc_dither.sv:152``, line 149 of the base).
* The floorplan and scan-rule check does not run on the ECO layout, because
  the frozen check holds the floorplan. The scan shift simulation has no
  delays.


Specification changes
---------------------

The specification text of the ECO revision is the specification patch in
eco/, which the build applies to copies of the Quire-IRC specification and
the Quire-IRC ports and registers. It changes sections Pixel pipeline,
Error diffusion, Configuration transfer and ECO design-in of the
specification, and sections Register map, CTRL (0x004) and Meeting requests
of the ports and registers.
