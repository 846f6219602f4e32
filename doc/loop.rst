Closing the diffusion loop
==========================

The error diffusion of the Quire-IRC specification (section Error diffusion)
makes every pixel's residue an input of the next pixel on the line. With two
pixels a cycle, both pixels of a pair and all three colors must be resolved
in one pix_clk cycle, and the residue that leaves pixel 1 must be in a
register at the end of that cycle to meet pixel 0 of the next pair. A second
register in that path makes each pair take the residue of the pair two
places back, and the output changes. The loop is therefore closed by keeping
the recursion itself small, not by pipelining it.

Structure
---------

Only the 4-bit residue of each color is carried around the loop, in
``u_dither.loop_residue``. Everything that can be computed without it is
computed in stage 4, one cycle earlier, and registered:

* ``base0`` and ``base1``: 16 f + A for each pixel and color, the fraction of
  the scaled code with the weighted residues of the line above already added
  (9 bits),
* ``whole0_stage4`` and ``whole1_stage4``: the integer part n,
* ``full0_stage4``, ``full1_stage4``, ``near0_stage4`` and ``near1_stage4``:
  whether n is already at or above 1023, or exactly 1022, so that the
  saturation needs only the carry.

In stage 5 the loop is two short additions for each color::

    sum0 = base0 + 7 loop_residue        residue of pixel 0 = sum0[7:4]
    sum1 = base1 + 7 sum0[7:4]           residue of pixel 1 = sum1[7:4]

and ``sum1[7:4]`` is the next value of ``loop_residue``. Each addition is 9
bits wide, with a 7-bit second operand (7 times a 4-bit residue). The carries ``sum0[8]`` and ``sum1[8]``, the
stored residue of pixel 0 and the integer parts pass into stage 5 registers
beside the loop, and the carry into n and the saturation at 1023 are resolved
in stage 6, outside the loop. The first pair of a line clears
``loop_residue`` through its synchronous clear, which costs no logic in the
path.

The loop sits at the east end beside the residue SRAMs, far from the
south-west clock entry. The dither unit is placed at lower density, so that
the ECO revision can add cells beside the loop.

Timing
------

The figures below are the layout tool's own timing of the routed base of
the run on record (commit fb77fc6) at SS, with the extracted parasitics, the
5% derate and the 30 ps setup uncertainty.

=========================================== ============ =========
path                                        arrival (ps) slack
=========================================== ============ =========
``base0`` to ``loop_residue`` (worst entry) 1,107.6      +95.9 ps
``loop_residue`` to ``loop_residue``        1,130.7      +98.8 ps
into ``carry1_stage5``                      1,101.4      +110.0 ps
into ``first_residue``                      768.6        +431.8 ps
=========================================== ============ =========

The worst entry runs from ``base0[0][3]`` through the full adders of pixel
0's sum, the residue of pixel 0, the full adders of pixel 1's sum and the
clear gate into ``loop_residue[0][3]``, about 820 ps of logic after a clock
arrival of 286 ps. The recursion's own path arrives later but shares more of its
clock tree with its capture, so its slack is about the same.
The block's worst setup path lies elsewhere (the run record), so the loop is
not what limits the clock.

Proofs
------

The loop is cycle-exact against the RTL first frozen at commit 5334db3. The
freeze commit is now 682a3b2 (``signoff/rtl_freeze``), whose RTL differs from
5334db3 only in ``irc_cfg_xfer.sv``, so its loop is the first frozen one.
Three checks keep it so:

* the sign-off command proves the routed netlist equal to the synthesized
  one register by register (``equiv``) and the netlist equal to the RTL
  (``rtl``), so no register is added to or removed from the loop in the
  layout,
* the testbench compares every output pixel with the reference model, and a
  fault of the sign-off configuration that adds one register stage to the
  recursion (``tests/cases/diffusion_extra_stage.patch``) must fail it,
* the ECO revision, which changes the loop, is proved equal to the frozen RTL
  with its black-level enable held clear (``make eco-proof``).
