diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -284,8 +284,8 @@
 i >= CURVE_POINTS up to 0x7FC and 0xBFC, and 0xC00 to 0xFFC. Writes to ID and
 FRAME_COUNT are ignored without an error.
 
-CTRL bits 0 to 3, DECAY, the weights, LEAK and the curve points are
-programming registers. Software can write them at any time, and their values
+CTRL bits 0 to 2, and bit 3 in the ECO revision, DECAY, the weights, LEAK
+and the curve points are programming registers. Software can write them at any time, and their values
 reach the pixel domain at the next frame start through the configuration
 transfer. To change several of them in the same frame, such as the points of
 a curve, software sets CTRL.HOLD, writes the registers and then clears HOLD.
@@ -345,10 +345,11 @@
      - Run the blanking sequence after a legal frame.
    * - 3
      - BLACK_EN
-     - RO
+     - RW (RO in the base revision)
      - 0
-     - Reserved in the base revision, reads 0 and ignores writes. In the ECO
-       revision it is RW and enables the black-level handling.
+     - Black-level handling of the error diffusion, as given in the
+       Quire-IRC specification, section Error diffusion. In the base
+       revision the bit is reserved, reads 0 and ignores writes.
    * - 4
      - HOLD
      - RW
@@ -361,6 +362,11 @@
      - 0
      -
 
+ID is the same in both revisions. Software tells them apart by writing 1 to
+BLACK_EN and reading CTRL back, which returns 0 for the bit in the base
+revision. To probe without effect, software sets HOLD in the same write and
+then writes CTRL with HOLD clear and the intended BLACK_EN.
+
 STATUS (0x008)
 ~~~~~~~~~~~~~~
 
@@ -638,5 +644,6 @@
   DE in cycles 0 to 31 leaves line 0 with unspecified gains and, unless it is
   the first line after a reset, unspecified residues. Pixels sampled in
   cycles 0 to 255 of a frame may use the enables of CTRL from before or after
-  the copy. A frame start during a running sequence is given in the Quire-IRC
-  specification, section Blanking sequence.
+  the copy. Both pixels of a pair use the same value of BLACK_EN, for the
+  residues that they store and pass on alike. A frame start during a running
+  sequence is given in the Quire-IRC specification, section Blanking sequence.
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -189,7 +189,8 @@
      - Work
    * - 1
      - Input registers. The gain pair for this position is taken from the gain
-       interpolation.
+       interpolation. In the ECO revision the black flag of each pixel is formed
+       from the codes held here.
    * - 2
      - Multiply, partial products.
    * - 3
@@ -206,12 +207,17 @@
      - Carry into the integer part, saturation to 10 bits, output registers.
 
 The residue carried from pair to pair is the one recursion in the path, and it
-must close in one cycle because pipelining it changes the output. Only the
-residue's 4 bits close the loop. The carry into the integer part and the
-saturation are resolved after the loop register, and the base RTL keeps the
-integer part, the carry and the near-saturation flags of each color as named
-signals outside the loop register, where the black-level change of the ECO
-revision attaches (section `ECO design-in`_).
+must close in one cycle because pipelining it changes the output. In the base
+revision only the residue's 4 bits of each color close the loop, and the carry
+into the integer part and the saturation are resolved after the loop register.
+The base RTL keeps the integer part, the carry and the near-saturation flags of
+each color as named signals outside the loop register, where the black-level
+change of the ECO revision attaches (section `ECO design-in`_). In the ECO
+revision the test for an output of 1023 is made in stage 5 as well. That of
+pixel 0 selects the sum of pixel 1 in the same cycle. That of pixel 1 is
+registered as one pass flag per color beside the loop register and applied
+where the residue is next used. The loop then holds 5 bits per color and still
+closes in one cycle.
 
 
 Arithmetic
@@ -405,9 +411,34 @@
 outputs saturate at 1023, which the carry and gains above unity can reach.
 
 In the base revision the black-level bit of CTRL is reserved and has no
-effect. The ECO revision uses it as BLACK_EN. With BLACK_EN set, a pixel whose
-three input codes are all 0 takes A = 0 and eL = 0 for all three colors, and
-a color whose output is 1023 stores and passes on e = 0.
+effect. The ECO revision uses it as BLACK_EN, whose value in force is the
+shadow that the configuration transfer loads at a frame start. A pixel is
+black when its three input codes R, G and B, as sampled at the pixel input,
+are all 0. The test is made on the codes and not on v, so a pixel with a
+nonzero code whose product with the gain is below one output step is not
+black. With DITHER_EN and BLACK_EN set, each color of pixel x is computed
+as::
+
+    A'    = 0 if pixel x is black, else A
+    eL'   = 0 if pixel x is black, else eL
+    t     = 16 f + A' + 7 eL'
+    carry = t >> 8
+    out   = min(1023, n + carry)
+    e     = 0 if out = 1023, else (t >> 4) mod 16
+
+eL is the residue e of pixel x - 1 as given here, and e is the residue
+that pixel x stores for the next line. A color whose output is 1023,
+whether reached exactly or by the limit, therefore writes 0 into its field
+of the line buffer and passes 0 to the pixel on its right. The other colors
+of the pixel are not affected, and the pixels below take their A from the
+stored values as usual. Pixel 1 of a pair that is black takes no residue
+from pixel 0, while pixel 0 still stores its own. A black pixel has f = 0
+and n = 0, so its output and its residue are 0. Its output is also 0 in
+the base revision, because t is then at most 135 + 105 = 240.
+
+With DITHER_EN clear every residue is already 0, and BLACK_EN has no
+effect. With BLACK_EN clear the output is that of the base revision bit
+for bit.
 
 
 Input timing and frames
@@ -567,8 +598,9 @@
 ----------------------
 
 The programming registers live in the pclk domain. Their pixel-domain
-shadows (CTRL bits 0 to 3, DECAY, the three weights, LEAK and both curves) are
-loaded once per frame by a four-phase handshake:
+shadows (CTRL bits 0 to 2, and bit 3 in the ECO revision, DECAY, the three
+weights, LEAK and both curves) are loaded once per frame by a four-phase
+handshake:
 
 1. At the frame start the pixel side raises REQ, if its synchronized ACK is
    low and the previous transfer has finished.
@@ -1072,6 +1104,18 @@
 density, so that new cells land beside the loop. The black-level bit is
 reserved in the base register map.
 
+In the ECO revision the black flag of each pixel is formed from its input
+codes in stage 1 and travels with the pair to stage 4. The test for an
+output of 1023 uses the stage 4 flags and the carry of each pixel's sum.
+For pixel 0 it is made within the loop cycle and selects the sum of pixel
+1 without pixel 0's residue. For pixel 1 it is held in one pass flag per
+color beside the loop register and applied where the next pair and the
+line buffer take the residue. BLACK_EN enters only the two tests, so that
+each pair follows the value in force in its own loop cycle. With the bit
+clear the pass flags load 1 at every pix_clk edge, and the revision acts
+as the base revision from the first edge on. The revision, its layout
+change and its proofs are given in ECO revision: black-level enable.
+
 The routed base database and its clock tree are frozen. The ECO adds or moves
 at most 400 instances, its new flops join existing clock leaves and scan
 chains, and it is a scripted stage on the routed base database. The base RTL
@@ -1080,4 +1124,5 @@
 changed RTL and signed off to the same targets.
 
 Any restructuring of the diffusion loop after RTL freeze stays cycle-exact and
-is proved equivalent to the RTL at the freeze tag.
+is proved equivalent to the RTL of the freeze commit, 682a3b2, which
+signoff/rtl_freeze records.
