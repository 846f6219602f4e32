Quire-IRC specification
=======================

Quire-IRC compensates image retention on a 5120 x 2160 mini-LED panel with
1,728 backlight zones, 64 columns by 27 rows of 80 x 80 pixels. Once a frame
it measures the mean gray level of each zone, maps it to a heat load, spreads
and accumulates that heat into a per-zone history, and maps the history to a
14-bit gain per zone. Every pixel is scaled by a bilinear blend of the four
nearest zone gains and reduced from 12 to 10 bits per color by Floyd-Steinberg
error diffusion.

The block takes and delivers two pixels per cycle at 1.0 GHz, which is
2.0 Gpixel/s against the panel's 1.91 Gpixel/s with blanking. It is programmed
through an APB4 register file on a 100 MHz clock that is asynchronous to the
pixel clock, and new settings take effect at a frame start. The block is built
in ASAP7 as one flat hardened level, ``quire_irc``, with 13 single-port SRAM
macros.

The ports, the timing seen at them and the register map are given in the
Quire-IRC ports and registers.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 54

   * - Unit
     - Module
     - Clock
     - Function
   * - Input
     - ``irc_input``
     - pix_clk
     - Input registers, sync edges, pixel and line counters, geometry check
   * - Luma
     - ``irc_luma``
     - pix_clk
     - Gray level of both pixels of a pair
   * - Zone statistics
     - ``irc_zone_stats``
     - pix_clk
     - Gray sums of the current zone row, in the zone row SRAM
   * - Heat lookup
     - ``irc_heat_lut``
     - pix_clk
     - Heat curve on each finished zone mean, written to the raw heat map
   * - Curve
     - ``irc_curve``
     - pix_clk
     - Piecewise-linear interpolator, used by the heat lookup and the gain curve
   * - Map sequencer
     - ``irc_map_seq``, with ``irc_map_scan``, ``irc_map_diffuse`` and
       ``irc_map_history``
     - pix_clk
     - Blanking sequence of scans, diffusion filter, history and gain curve
   * - Gain interpolation
     - ``irc_gain_interp``
     - pix_clk
     - Per-line vertical fills and the per-pixel bilinear gain
   * - Gain apply
     - ``irc_gain_apply``
     - pix_clk
     - Six 12 x 14 multipliers (two pixels, three colors)
   * - Dither
     - ``irc_dither``
     - pix_clk
     - Error diffusion loop, residue line buffer, saturation
   * - Output
     - ``irc_output``
     - pix_clk
     - Output registers and the delayed syncs
   * - Register file
     - ``irc_apb_regs``
     - pclk
     - APB4 slave, programming and status registers, interrupt
   * - Configuration transfer
     - ``irc_cfg_xfer``
     - both
     - Frame-start copy into the pixel-domain shadows, status events back
   * - Wrappers
     - ``irc_sram_64x28``, ``irc_sram_256x64``, ``irc_sram_256x128``,
       ``irc_clock_gate``, ``irc_sync``, ``irc_reset_sync``
     - any
     - SRAMs with their clock gates, clock gate cell, two-flop synchronizer,
       reset synchronizer

``CURVE_POINTS`` in ``irc_pkg`` sets the number of points of each curve. It is
2^K + 1, with K of 4, 5 or 6 (17, 33 or 65 points), so that the segment index
is a bit field. It was set after the first full synthesis to the value whose
cell count is nearest 50,000, which is 65, and the outline is sized from the
synthesis at that value. Throughput does not depend on it.

Size
~~~~

The planning estimate of about 50,000 cells assumed about 7,500 um2 of cells.
At 65 points the function needs 39,341 standard cells and 13 SRAMs after
synthesis, with 10,727 flops and 36 clock gates, and no larger value of
``CURVE_POINTS`` is allowed, so this is the planned size. Scan insertion, the
clock tree, buffering and timing repair bring the placed block to about
46,600 cells. The sign-off ceiling on cells is 80,000, twice the planned size
rounded up. Nothing is added to reach the estimate and no function is cut.

The count per unit comes from synthesizing each unit alone with the same
script and a 1.0 ns clock, so it adds up to a little more than the flat
synthesis, where logic is shared across unit boundaries.

.. list-table:: Cells per unit at 65 points
   :header-rows: 1
   :widths: 22 12 10 12 44

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - What sets the count
   * - ``irc_map_seq``
     - 11,339
     - 2,700
     - 1,686.9
     - Six passes, the gain curve, 16x8 and 16x9 products, per-pass copies
       of the configuration
   * - ``irc_apb_regs``
     - 8,042
     - 2,036
     - 1,134.5
     - Two curves of 65 points, with byte-lane loads
   * - ``irc_cfg_xfer``
     - 6,414
     - 2,136
     - 909.9
     - The pixel-domain shadows of both curves
   * - ``irc_gain_interp``
     - 6,035
     - 1,796
     - 937.9
     - 64 vertical gains of a line, horizontal blend
   * - ``irc_gain_apply``
     - 2,670
     - 366
     - 389.4
     - Six 12 x 14 multipliers
   * - ``irc_dither``
     - 2,572
     - 782
     - 385.3
     - Residue window, the one-cycle loop
   * - ``irc_heat_lut``
     - 2,056
     - 288
     - 300.5
     - The heat curve
   * - ``irc_luma``
     - 892
     - 208
     - 141.2
     - BT.709 products
   * - ``irc_zone_stats``
     - 767
     - 210
     - 109.4
     - Zone sums and the division by 6,400
   * - ``irc_input``
     - 458
     - 140
     - 63.9
     - Counters and the geometry check
   * - ``irc_output``
     - 191
     - 63
     - 26.8
     - Output registers


Pixel pipeline
--------------

A pixel pair passes through six registered stages. Gains are prepared ahead of
the pixels and are ready for each pair when it enters stage 1.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - Input registers. The gain pair for this position is taken from the gain
       interpolation.
   * - 2
     - Multiply, partial products.
   * - 3
     - Multiply, final add. The line-above residues of the neighbors are
       weighted and summed.
   * - 4
     - Line-above contribution added to the fraction. Near-saturation flags of
       the integer part.
   * - 5
     - Diffusion loop. Pixel 0 takes the residue of pixel 1 of the previous
       pair, and pixel 1 takes the residue of pixel 0, for all three colors in
       one cycle.
   * - 6
     - Carry into the integer part, saturation to 10 bits, output registers.

The residue carried from pair to pair is the one recursion in the path, and it
must close in one cycle because pipelining it changes the output. Only the
residue's 4 bits close the loop. The carry into the integer part and the
saturation are resolved after the loop register, and the base RTL keeps the
integer part, the carry and the near-saturation flags of each color as named
signals outside the loop register, where the black-level change of the ECO
revision attaches (section `ECO design-in`_).


Arithmetic
----------

Every value is an unsigned integer unless stated otherwise. ``a >> b`` is the
floor of a / 2^b, ``a mod b`` is non-negative, and a division is an integer
division rounded down. The reference model and the RTL give the same values
bit for bit.

Pixel x of line y is the x-th pixel of the y-th line of a frame, as defined in
section `Input timing and frames`_. Pixel 0 of a pair has even x. Zone (r, c),
with r from 0 to 26 and c from 0 to 63, holds the pixels with 80c <= x <= 80c +
79 and 80r <= y <= 80r + 79. A zone is 40 cycles wide on a line, and both
pixels of a pair always fall in one zone.

Luma
~~~~

The gray level of a pixel with 12-bit codes R, G and B uses the BT.709 weights
scaled to 4,096::

    Y = (871 R + 2929 G + 296 B + 2048) >> 12        (0 to 4,095)

Zone statistics
~~~~~~~~~~~~~~~

S(r, c) is the sum of Y over the 6,400 pixels of the zone, at most
26,208,000, which needs 25 bits. Pixels with x >= 5120 or y >= 2160 are not
counted. The zone mean and its raw heat are::

    mean(r, c) = S(r, c) / 6400                      (0 to 4,095)
    raw(r, c)  = curve_heat(mean(r, c))              (16 bits)

The raw heat of zone row r is written to the raw heat map when line 80r + 79
ends. The sums of the row in progress are kept in the zone row SRAM, which is
read and written once every 40 cycles.

Curves
~~~~~~

A curve has N = 2^K + 1 points P[0] to P[N - 1]. The heat curve takes a
W = 12-bit input and has 16-bit points. The gain curve takes a W = 16-bit input
and has 14-bit points. For an input x::

    s = W - K
    i = x >> s
    f = x mod 2^s
    y = P[i] + ((P[i+1] - P[i]) * f) >>> s

The difference is signed and ``>>>`` is an arithmetic shift, so the quotient
rounds toward minus infinity. The result lies between P[i] and P[i + 1]. The
segments cover the whole input range, and every point but P[N - 1] is
reached, at x = i 2^s.

Directional scans
~~~~~~~~~~~~~~~~~

Passes 1 to 4 work on the 16-bit shaped heat H with the 8-bit decay d (DECAY).
In each pass a zone keeps the larger of its own heat and the decayed heat of
the neighbor visited just before it, whose value is already updated in the
same pass::

    pass 1, west to east:  H[r][0] = raw[r][0]
                           H[r][c] = max(raw[r][c], (H[r][c-1] * d) >> 8)    c = 1 .. 63
    pass 2, east to west:  H[r][c] = max(H[r][c], (H[r][c+1] * d) >> 8)      c = 62 .. 0
    pass 3, north to south: H[r][c] = max(H[r][c], (H[r-1][c] * d) >> 8)     r = 1 .. 26
    pass 4, south to north: H[r][c] = max(H[r][c], (H[r+1][c] * d) >> 8)     r = 25 .. 0

The horizontal scans are a recursion of one zone per cycle. Rows are
interleaved so that the decay multiply, the compare and the select of one zone
fit in one cycle.

Diffusion filter
~~~~~~~~~~~~~~~~

Pass 5 applies a 3 x 3 filter with the 9-bit weights wc (W_CENTRE), we
(W_EDGE) and wk (W_CORNER) to the map left by pass 4. Indices outside the map
are clamped to 0 to 26 and 0 to 63, which replicates the border::

    F[r][c] = min(65535, ( wc * H[r][c]
                         + we * (H[r-1][c] + H[r+1][c] + H[r][c-1] + H[r][c+1])
                         + wk * (H[r-1][c-1] + H[r-1][c+1] + H[r+1][c-1] + H[r+1][c+1])
                         + 128) >> 8)

All terms read the pass-4 values. Pass 5 works down the map one row at a
time and one zone a cycle. Row r is filtered from rows r and r + 1, which are
still unfiltered in the shaped heat map, and from the pass-4 copy of row r - 1.
Before the filtered row r overwrites row r in place, its pass-4 values are
saved into one of the two window SRAMs, which take turns from row to row. Each
window therefore sees at most one access a cycle.

History and gain
~~~~~~~~~~~~~~~~

Pass 6 updates the 32-bit history h of each zone with heat = F[r][c] and the
leak L (LEAK, 0 to 16). L0 is the leak of the last completed sequence. Until a
sequence has completed after a pixel-domain reset, the history is not valid
and pass 6 loads the heat. Otherwise the history is first rescaled to the new
leak::

    history not valid:         h' = heat
    otherwise:                 h_adj = min(2^32 - 1, h << (L - L0))    if L >= L0
                               h_adj = h >> (L0 - L)                   if L < L0
                               h'    = min(2^32 - 1, h_adj - (h_adj >> L) + heat)
    gain input:                g_in  = min(65535, h' >> L)
    gain:                      gain  = curve_gain(g_in)                 (14 bits)

The history and the gain maps are written. When the sequence completes, L0
takes the value of L, and the history and the gain become valid.

The history settles near heat x 2^L, so h' >> L is the zone's mean heat over
the history's time constant. The rescaling keeps that mean when the leak
changes. Without it, lowering the leak from 16 to 8 with a steady heat of
40,000 would leave h near 40,000 x 2^16, and h' >> 8 would need 24 bits for
about 1,500 frames. With heat at most 65,535 and L at most 16, h stays at or
below 65,535 x 2^L. Neither min() limit therefore acts on a history that
completed passes have written. They act only after a pass 6 that a frame start
has cut short (section `Blanking sequence`_).

Gain interpolation
~~~~~~~~~~~~~~~~~~

The gain of pixel (x, y) is interpolated between zone centres, which lie at
x = 80c + 40 and y = 80r + 40. G[r][c] is the gain map as it stands at the
line's fill (section `Gain fills`_). The vertical step is done once a line for
all 64 columns::

    y < 40:           r0 = 0,  wy = 0
    y >= 2120:        r0 = 26, wy = 0
    otherwise:        r0 = (y - 40) / 80,  wy = (y - 40) mod 80
    V[c] = G[r0][c] * (80 - wy) + G[r0+1][c] * wy     (21 bits, second term 0 when wy = 0)

If no sequence has completed since the pixel-domain reset, the gain is not
valid and V[c] = 8192 x 80 for all c. The horizontal step is done per
pixel::

    x < 40:           i = 0,  wx = 0
    x >= 5080:        i = 63, wx = 0
    otherwise:        i = (x - 40) / 80,  wx = (x - 40) mod 80
    gain(x, y) = (V[i] * (80 - wx) + V[i+1] * wx + 3200) / 6400     (0 to 16,383)

Pixels beyond the edge zones' centres take the edge zone's value. Lines with
y beyond 2159 or pixels with x beyond 5119, which only illegal input can give,
use the same clamps.

Gain apply
~~~~~~~~~~

The gain is unsigned Q1.13, in which 8192 is unity. Each 12-bit code is
multiplied by the gain and reduced to 11 integer bits, one more than the output
for headroom, and 4 fraction bits::

    g = COMP_EN ? gain(x, y) : 8192
    P = code * g                          (26 bits)
    v = P >> 11                           (15 bits)
    n = v >> 4                            (0 to 2,047)
    f = v mod 16

Error diffusion
~~~~~~~~~~~~~~~

Residues are 4 bits per color, in units of 1/16 of an output code. The
residue of each pixel goes 7/16 to the right, and 3/16, 5/16 and 1/16 to the
lower left, below and lower right. The previous line contributes only where it
had pixels. Lp is its length in pixels, min(5120, 2 x its DE cycles). Lp is 0
for the first line after a reset and for line 0 of a frame whose first DE comes
in cycle 32 or later. For any other line 0, Lp and e_prev are unspecified.
e_prev(k) is the residue that pixel k of the previous line stored. For each
color of pixel x::

    eU  = e_prev(x)     if x < Lp,               else 0
    eUL = e_prev(x-1)   if 1 <= x and x-1 < Lp,  else 0
    eUR = e_prev(x+1)   if x+1 < Lp,             else 0
    A   = 3 eUR + 5 eU + eUL                     (units of 1/256)
    eL  = residue of pixel x-1 of the same line, 0 for x = 0

With DITHER_EN set::

    t     = 16 f + A + 7 eL                      (0 to 480)
    carry = t >> 8
    e     = (t >> 4) mod 16
    out   = min(1023, n + carry)

With DITHER_EN clear the output is rounded and no error is carried::

    out = min(1023, (v + 8) >> 4)
    e   = 0

The residue e of pixel x is stored for the next line when x < 5120. The
outputs saturate at 1023, which the carry and gains above unity can reach.

In the base revision the black-level bit of CTRL is reserved and has no
effect. The ECO revision uses it as BLACK_EN. With BLACK_EN set, a pixel whose
three input codes are all 0 takes A = 0 and eL = 0 for all three colors, and
a color whose output is 1023 stores and passes on e = 0.


Input timing and frames
-----------------------

Cycles are pix_clk cycles at the ports. A frame start is the cycle in which
vin_vsync is sampled high after having been sampled low, and it is cycle 0 of
the frame. A VSYNC that is already high when the pixel port opens after a
reset is not a frame start. A line is a run of consecutive cycles in which
vin_de is sampled high, and y counts the lines of a frame from 0. In a line,
the first DE cycle carries pixels x = 0 and x = 1. Lines before the first
frame start after a reset are numbered from 0 as if a frame had started there.
The block uses DE and VSYNC only. HSYNC is delayed with the pixels and has no
other effect.

A frame is legal when all of the following hold, which is checked at the next
frame start:

- it began with a frame start, so the partial frame after a reset is never
  legal,
- it has exactly 2,160 lines,
- every line has exactly 2,560 DE cycles,
- every line but the first follows at least 32 cycles with DE low after the
  last DE cycle of the line before.

A VSYNC rise with DE high makes that pair the first of line 0. A line that
was running ends in the cycle before, and its frame is illegal.
The sequence runs only after a legal frame (section `Blanking sequence`_).

The source must also place the first DE of a frame at cycle 16,384 or later.
This rule is not checked, because a frame that breaks it still has legal
statistics. It leaves room for the blanking sequence, which ends at cycle
12,576, and for the fill of line 0 after it. The outcome of an earlier first
DE is given in the Quire-IRC ports and registers, section Meeting requests.

The input rules give a line of at least 2,592 cycles for 5,120 pixels, which
is 1.975 Gpixel/s while lines are running. A frame at the minimum blanking
takes 16,384 + 2,160 x 2,560 + 2,159 x 32 = 5,615,072 cycles, which allows up
to 178 frames per second against the panel's 165.


Blanking sequence
-----------------

The map sequencer runs once per frame, after a frame start, on the statistics
of the frame that has just ended. It runs when that frame is legal and SEQ_EN,
as copied at this frame start, is set. It uses the configuration of that copy,
which is in place by cycle 256. Each pass has a fixed slot in cycles of
the frame.

.. list-table::
   :header-rows: 1
   :widths: 28 22 18 16 16

   * - Pass
     - Reads
     - Writes
     - Start cycle
     - Slot
   * - 1, scan west to east
     - raw heat
     - shaped heat
     - 256
     - 1,760
   * - 2, scan east to west
     - shaped heat
     - shaped heat
     - 2,016
     - 1,760
   * - 3, scan north to south
     - shaped heat
     - shaped heat
     - 3,776
     - 1,760
   * - 4, scan south to north
     - shaped heat
     - shaped heat
     - 5,536
     - 1,760
   * - 5, diffusion
     - shaped heat, windows
     - shaped heat, windows
     - 7,296
     - 3,520
   * - 6, history and gain
     - shaped heat, history
     - history, gain
     - 10,816
     - 1,760
   * - Completion
     -
     -
     - 12,576
     -

Passes 1 to 4 and 6 take one cycle a zone (1,728 cycles) and pass 5 takes two
(3,456 cycles), which leaves each slot 32 cycles or more for the pipeline to
fill and drain. At completion the gain becomes valid, a done event is raised,
and line 0 is filled again if no DE has come yet.

A sequence is abandoned when a DE is sampled in cycles 0 to 10,815 of its
frame, that is, before pass 6 starts. It stops at once, writes nothing more,
and raises an abandoned event. A DE before cycle 258, where the sequence is
decided, abandons it there, and its event occurs in cycle 258. The history,
the gain map, the gain validity and L0 keep their values, so the frame uses
the old map. Once pass 6 has started it completes, because its writes to zone
row r stay far ahead of the raster's reads of that row.

A frame start while a sequence is still running can only follow an illegal
frame. The running sequence stops as if abandoned. If it had not reached
pass 6, an abandoned event is raised. If it was in pass 6, no event is raised
and the history and gain maps are unspecified until a sequence completes with
L = 0, or the first after a pixel reset. The sequencer returns to idle in all
cases.

The fills have priority at the gain SRAM ports. With legal input, pass 6 and
the fills never meet. With illegal line timing, a pass 6 write that meets a
fill read is lost and that gain word keeps its old value.


Gain fills
----------

The vertical values V of a line are taken from the gain map by a fill, which
reads the 16 words of row r0 and the 16 words of row r0 + 1 from the two gain
SRAMs in parallel and takes 32 cycles. Each line has a separate fill, and no
gain state is held from one line to the next.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Fill
   * - Line 0
     - At the frame start, in cycles 0 to 31 of the frame. Again at the
       sequence's completion, in cycles 12,576 to 12,607, if no DE has been
       sampled in cycles 0 to 12,576.
   * - Line y + 1
     - In the 32 cycles after the last DE cycle of line y.
   * - First line after a reset
     - At the end of the reset, with the gain not valid (unity).

A line whose first DE comes before its fill has finished has unspecified
gains. That happens only when the horizontal blanking is shorter than 32
cycles, when the first DE comes in cycles 0 to 31 of the frame, or when it
comes in cycles 12,577 to 12,607 after a completed sequence. All other gains
are exact. A short horizontal blanking can also cut the residue buffer's
write-back of the line before, so the output pixels from such a line to the
next frame start are unspecified where their residues depend on it (with
dithering off, residues are zero and only the gains are affected). A first DE during pass 6 therefore gives line 0 the old map, from
the fill at the frame start, and the later lines the new map. An abandoned or
skipped sequence leaves the whole frame on the old map.


Configuration transfer
----------------------

The programming registers live in the pclk domain. Their pixel-domain
shadows (CTRL bits 0 to 3, DECAY, the three weights, LEAK and both curves) are
loaded once per frame by a four-phase handshake:

1. At the frame start the pixel side raises REQ, if its synchronized ACK is
   low and the previous transfer has finished.
2. The pclk side synchronizes REQ, captures the frame count, raises ACK and
   holds the bus with apb_pready low. A transfer that completes at the edge at
   which ACK rises is written before the copy.
3. The pixel side synchronizes ACK and, if it arrives within 256 cycles of the
   frame start, copies the registers into the shadows and drops REQ. If
   CTRL.HOLD is set at that moment, the shadows keep their values instead.
4. The pclk side sees REQ low, drops ACK and releases the bus.

The registers cannot change while ACK is high, so the copy is a qualified
crossing with its data held stable for the two synchronizer stages of ACK.
The frame count that the pclk side captures is loaded as REQ rises and is not
cleared by the pixel reset. It is therefore stable at a grant that comes after
a pixel reset has dropped REQ, while the synchronized REQ is still high.

If ACK does not arrive within 256 cycles, the pixel side drops REQ without
copying, keeps its shadows and raises a missed-transfer event. The sequence
then runs on time with the old configuration, and the configuration never
changes after cycle 256 of a frame. A frame start that finds the previous
transfer unfinished is also a missed transfer. The pclk side grants only a
request that it has seen rise after its reset. A request raised while the APB
domain was in reset is therefore always missed.

Status events of the pixel domain (sequence done, sequence abandoned, transfer
missed, geometry error) each advance a four-bit Gray count, which crosses
through ``irc_sync`` and two further stages. The pclk side sets the kind's
sticky STATUS bit in each cycle in which the count differs from that of the
cycle before, so events closer together than a pclk period are reported
together and none is lost. A count changes one bit per event, at most once a
pixel cycle and so at most 13 times in a pclk period, and repeats only after
16 events. The pclk side sees the pixel reset through a reset synchronizer
and an ``irc_sync``, two stages fewer than the counts, so the mask of a pixel
reset always arrives before a count that the reset has cleared. Count changes
are ignored while either domain is in reset and for 4 pclk cycles after, so
that a reset alone never reports an event that did not happen.


Memories
--------

All macros are single-port, with ``ce_in``, ``we_in`` and one address. Read
data are valid only in the cycle after a read. The maps are split by zone-row
parity over two macros, so that two adjacent rows can be read in one cycle.
Zone (r, c) of a map lives in macro r mod 2 at address (r >> 1) x 16 + (c >> 2),
in lane c mod 4 of the word.

.. list-table::
   :header-rows: 1
   :widths: 30 18 12 40

   * - Instance
     - Macro
     - Words used
     - Contents and word layout
   * - ``u_zone_row_ram``
     - fakeram7_64x28
     - 64
     - Gray sums of the current zone row, one zone a word, private to the
       zone statistics
   * - ``u_window_ram0``, ``u_window_ram1``
     - fakeram7_64x28
     - 64
     - Pass-4 heat of the row above, one column a word in bits [15:0],
       private to pass 5
   * - ``u_raw_heat_ram0``, ``u_raw_heat_ram1``
     - fakeram_256x64
     - 224, 208
     - Raw heat, 16 bits in bits [16 x lane + 15 : 16 x lane]
   * - ``u_shaped_heat_ram0``, ``u_shaped_heat_ram1``
     - fakeram_256x64
     - 224, 208
     - Shaped heat, laid out as raw heat
   * - ``u_gain_ram0``, ``u_gain_ram1``
     - fakeram_256x64
     - 224, 208
     - Gain, 14 bits in bits [16 x lane + 13 : 16 x lane], the two bits above
       each lane 0
   * - ``u_history_ram0``, ``u_history_ram1``
     - fakeram_256x128
     - 224, 208
     - History, 32 bits in bits [32 x lane + 31 : 32 x lane]
   * - ``u_residue_ram0``, ``u_residue_ram1``
     - fakeram_256x128
     - 512 over both
     - Residues of the previous line, five pairs (120 bits) a word, private
       to the dither unit

Because the macros have no byte enables, a partial update is a read, modify and
write, or a collection of four zones written as one word. Pass 6 collects four
zones and writes whole gain and history words. The residue buffer is read once
and written once every five cycles.

Each wrapper clocks its macro through a dedicated clock gate, enabled by the
chip enable and placed at the clock pin. The macros stop in the long idle
periods, and the clock tree builder balances the 13 gates as ordinary sinks.

The kit's simulation models do not serve. The 64 x 28 model is an empty stub,
and the 256 x 64 and 256 x 128 models OR the write data into the old word,
which corrupts each map that is rewritten in place. The project has one model
for each macro, with the pin names of its LEF, which overwrites on a write and
gives unknown read data except in the cycle after a read with ``ce_in`` high.
These models are named as the macros' models for sign-off.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 25 25

   * - Clock
     - Port
     - Functional period
     - Scan shift period
   * - ``pix_clk``
     - ``pix_clk``, south-west corner
     - 1.000 ns
     - 10 ns
   * - ``pclk``
     - ``pclk``, north edge
     - 10 ns, asynchronous to pix_clk
     - 10 ns

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Mode
     - Name
     - Conditions
   * - Functional
     - ``func``
     - ``scan_en`` held at 0 by case analysis
   * - Scan shift
     - ``shift``
     - Both clocks at 100 MHz, ``scan_en`` timed as an input

Setup uncertainty is 30 ps on pix_clk and 300 ps on pclk and in shift. Hold
uncertainty is 8 ps. Setup is checked at SS (0.63 V, 100 C) and hold at SS and
FF, with derates of 5% early and late on cells and nets. The SRAM Liberty has
a typical view only. The macro arcs are therefore derated by 10%, and timing
figures that rest on them are estimates.

Crossings between the clocks and from asynchronous inputs are bounded by a
maximum delay of 1.0 ns that ignores clock latency, with hold not checked. The
bound is one pix_clk period, which keeps the qualified copy within the two
stages of the ACK synchronizer.

Derived budgets
~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so the input
and output registers sit next to their pins and are clocked near the mean. A
pixel input then has 1,000 - 400 - 30 = 570 ps for the wire and buffers from
the pin to the first register, less its setup. A pixel output has
1,000 - 500 - 30 = 470 ps for clock to output and the wire to the pin. The
budgets themselves are listed in the Quire-IRC integration notes, section Port
timing.

The SRAMs give read data 218 ps after the clock at the typical corner, 240 ps
with the derate, and need 50 ps of setup. Their inputs are driven from flops
through one multiplexer level at most, and their read data are registered with
little logic in front, which leaves about 730 ps of a pix_clk cycle after a
read.

The pix_clk insertion delay is at most 350 ps, to balance with the
neighboring blocks, and the skew at most 80 ps. The east end, with the
multipliers, the dither loop and the residue buffer, is the farthest from the
clock entry. The planning estimate for that path is 305 to 340 ps at SS with
LVT clock cells, so RVT clock cells would miss the cap and the tree uses LVT
or SLVT buffers. The sign-off figures count the registers of one level only,
so a script of the project measures insertion delay and skew itself.

Outline
~~~~~~~

Utilization is the area of the standard cells of the scan netlist before
placement, with each flop counted at the size of its scan equivalent, plus
the area of the macros, over the core area. The core is sized for 53%, the
die is a 1.5:1 rectangle with the long side east-west, and the core sits one
margin inside the die. The core is rounded to whole rows and sites, with a row
count that puts the pins of the mirrored north-row macros on the M4 tracks.
The outline is sized once ``CURVE_POINTS`` is set and is fixed at RTL freeze.

The macros cover 10,094.6 um2: three of 14.63 x 6.00 um, six of
16.72 x 42.00 um and four of 16.72 x 84.00 um. A planning estimate of
7,500 um2 of cells gives a core of about 33,200 um2, or 223 x 149 um.

.. list-table:: Outline, from the synthesis at 65 points (runs, place-2, commit a8a219a)
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - ``CURVE_POINTS``
     - 65
   * - Standard cells, synthesized
     - 39,404 cells (39,341 at RTL freeze)
   * - Standard cell area, flops at scan size
     - 6,825.9 um2
   * - Core width x height
     - 219.888 x 145.800 um (32,059.7 um2)
   * - Die width x height
     - 224.208 x 150.120 um (33,657.9 um2)
   * - Utilization
     - 52.78%

The outline was fixed at RTL freeze with these figures, and the sign-off
limits hold the die area at 33,658.1 um2.


Resets
------

``pix_rst_n`` resets the pixel domain and ``presetn`` the APB domain. Both are
active low, asserted asynchronously and released through an
``irc_reset_sync`` of two flops with asynchronous clear, the only asynchronous
flops of the block. The synchronized reset then passes a pipeline of two
registers and reaches every other flop as a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. Each clock gate is forced on while
its domain is in reset, so that gated banks take the reset.

The ports close at once and open late. A port qualifier (the pixel input's
capture enable, the output registers' clear, apb_pready) closes on the
synchronizer's output, which is asserted asynchronously, and opens only when
the last pipeline stage has also released. No port therefore accepts a
transfer while the logic behind it is in reset. The APB side sees the pixel
reset through a reset synchronizer of its own in pclk followed by an
``irc_sync``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - State
     - ``pix_rst_n`` alone
     - ``presetn`` alone
   * - Pixel pipeline, counters, frame state, sequencer
     - Reset. vout_* are 0 from the first pix_clk edge.
     - Keep running.
   * - Shadows
     - Register reset values.
     - Kept.
   * - Gain and history validity, L0
     - Cleared. The gain is unity until a sequence completes, and the next
       pass 6 loads the heat.
     - Kept.
   * - SRAM contents
     - Kept, unused until valid again.
     - Kept.
   * - Frame counter
     - 0.
     - Kept.
   * - Programming registers, STATUS, IRQ_EN, FRAME_COUNT, irq
     - Kept.
     - Register reset values.
   * - Configuration handshake
     - REQ low. The pclk side drops ACK and releases the bus.
     - ACK low. A frame start during the reset is a missed transfer.
   * - Status events
     - Masked on the pclk side while in reset and 4 pclk cycles after.
     - Masked while in reset and 4 pclk cycles after.

With both resets asserted each domain behaves as in its column, and the two
may be released in either order. After a pixel reset alone the shadows hold
the register reset values until the next frame start copies the programmed
registers. After an APB reset alone the next frame start copies the register
reset values, unless software programs the registers first.

Reset lengths
~~~~~~~~~~~~~

A reset must last until all flops of its domain have taken it and the other
domain has seen it and cleared its side of the handshake. The longest path for
each reset, with both clocks running, is:

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Reset
     - Path
     - Worst case
   * - ``pix_rst_n``
     - Pixel pipeline, two stages and the reset edge, 3 pix_clk cycles. APB
       view, the reset synchronizer at once and two ``irc_sync`` stages plus
       one for resolution, 3 pclk cycles.
       ACK and the bus hold cleared, 1 pclk cycle. ACK low through the pixel
       side's synchronizer, 3 pix_clk cycles.
     - 4 pclk + 3 pix_clk, 43 ns
   * - ``presetn``
     - APB pipeline, two stages and the reset edge, 3 pclk cycles. ACK low
       through the pixel side's synchronizer, 3 pix_clk cycles.
     - 3 pclk + 3 pix_clk, 33 ns

The status event counts add no length. A count cleared by the pixel reset
needs four pclk stages to arrive, the mask two, and the mask stays on for 4 pclk
cycles after the APB view of the reset ends.

The minimum length of each reset, alone or with the other, is 32 pclk cycles
(320 ns), with both clocks running throughout. This covers the worst case
above about seven times over and leaves room to deepen a reset pipeline for
timing without changing the minimum. Each reset may be released at any time
relative to the other clock and to the other reset.


Errors
------

Geometry error
  At a frame start, a frame that began with a frame start and is not legal
  raises a geometry error event. Its statistics are discarded, the sequence at
  this frame start is skipped and the gain map stays as it was. The partial
  frame after a reset is not legal but raises no event.

Abandoned sequence
  A DE before pass 6 or a frame start during a sequence abandons it, as given
  in section `Blanking sequence`_. The frame uses the old map.

Missed configuration transfer
  A transfer without an acknowledge within 256 cycles of the frame start, or a
  frame start that finds the previous transfer unfinished, raises a missed
  transfer event. The shadows keep their values until the next frame start. A
  held transfer (CTRL.HOLD) is not a missed one.

Each event sets its STATUS bit as described in the Quire-IRC ports and
registers, section Interrupt.


Floorplan and clocking
----------------------

The floorplan follows the data flow from west to east. Pins are placed by
interface:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Ports
   * - West
     - ``vin_*``, ``pix_rst_n``
   * - East
     - ``vout_*``
   * - North, in a window of at least 20 um above the register file
     - ``pclk``, ``presetn``, ``apb_*``, ``irq``
   * - South
     - ``pix_clk`` at the west end, ``scan_en``, ``scan_in``, ``scan_out``

All macro signal pins are on the macro's west edge on M4, with ``clk``,
``ce_in``, ``we_in`` and the address at the top end of that edge, and the M4
supply stripes run east-west. The macros therefore stay upright. R0 puts the
pins west and MY east, and MX or R180 bring the control pins to the south end.
Macros stand in back-to-back pairs (one R0 or MX, one MY or R180), so that
each pair shows a pin edge on both outer sides. The channels between pairs are
at least 14 um wide, so that their rows get taps and the pin buffers have room.

The input, luma and zone statistics sit at the west edge. The north edge holds,
from west to east, the raw heat pair, the shaped heat pair, the window for the
APB pins with the register file below it, and the gain pair at the east end
above the gain interpolation. The north-row macros are mirrored so that their
control pins face the logic below them. The south edge holds the zone row SRAM
and the two windows in the west and centre, the history pair in the centre,
and the residue pair at the east end beside the dither logic. The multipliers
and output registers fill the east end next to ``vout_*``. Macros sit flush
with the core's north or south edge on the manufacturing grid, so that no
short rows are left beside them. The dither unit is placed at lower density
to leave room for the ECO. Its registers and the logic cones into them (about
2,200 cells) are padded by two sites on each side in global placement only.
The legalizer then packs them without the padding, which leaves whole free
sites among them. Over 4 um bins that hold dither cells, the placed
utilization falls from 33% to 28%.

The pixel clock enters at the south-west corner, where the pixel PLL sits. The
clock tree builder builds one tree from that pin with LVT buffers, with clock
wires estimated on M5, and balances the 36 clock gates as sinks of the
register tree, the 13 SRAM clock gates among them. A trunk on M6 and M7 was
planned first and left out, because the builder would balance only its tap
nets and not the gated branches below them (design review, R17). pclk enters at the north window and drives the register file and the
pclk side of the configuration transfer.

Signals route on M1 to M7. M8 and M9 carry power, with the supply pins on
M9. SLVT cells are held to 28% of all cells. LVT is not restricted.

Power grid
~~~~~~~~~~

The grid is sized from the block's current. On the workload the block draws
35.5 mW at TT (second full pass), or 50.7 mA on each rail at 0.7 V. The SRAMs
take 25.8 mW of it by the figures that the specification gives for IR, so
that half of the current flows into the north and south rows of macros. The
limit is 21 mV per rail (3%). The grid is planned for 18.9 mV (2.7%), because
the ECO revision keeps this grid and adds cells beside the diffusion loop.

The top level's bump map is not given, so the block assumes a flip-chip
array. The bumps of each rail stand on a 50 um square pitch, the columns of
the two rails 25 um apart, in rows at y = 25, 75 and 125 um, each with a
16 um square pad. VDD bumps are at x = 14.16 + 50i um and VSS bumps at
x = 39.16 + 50i um, so that each pad is centred on a strap of the other rail
and covers two M9 straps of its own. A pad is joined through V9 to every
strap of its rail under it, so its current enters each of those straps along
the 16 um of the pad and not at one point. The IR analysis models a pad by
five feed points 4 um apart on each such strap. The integration notes state
the array as a requirement on the top level.

A layer of straps of width w at pitch p per rail conducts like a sheet of
Rs p / w along the straps. Rs is about 0.4 ohm per square on M5 to M9 in
this kit, so M8 and M9 are no better conductors than the layers below, and
only their width and pitch make them the mesh. A bump feeds a 50 x 50 um
cell, 3.8 mA at the mean current density. Across the M8 and M9 mesh, the
drop from a pad of effective radius a to the edge of that cell (radius
R = 28 um) is about I Rs p / (2 pi w) (ln(R / a) - 1/2).

.. list-table:: Grid layers and their planned share of the drop
   :header-rows: 1
   :widths: 14 14 22 14 36

   * - Layer
     - Direction
     - Width at pitch per rail
     - Sheet (ohm/sq)
     - Planned drop
   * - M9
     - Vertical
     - 1.8 um at 10 um
     - 2.2
     - M9 and M8 together: 1.0 mV from the pads (3.9 mV if each bump
       entered at one point)
   * - M8
     - Horizontal
     - 1.8 um at 10 um
     - 2.2
     - See M9
   * - M7
     - Vertical
     - 0.544 um at 25 um
     - 18
     - M7, M6 and M5 together: 2.0 mV, spreading from each M7 and M8
       crossing (25 x 10 um) into the straps below
   * - M6
     - Horizontal
     - 0.288 um at 5.4 um
     - 7.5
     - See M7
   * - M5
     - Vertical
     - 0.12 um at 5.4 um, 2.16 um over macros
     - 18
     - See M7. Over a 256 x 128 SRAM (4.3 mA) about 2 mV more
   * - M1, M2
     - Horizontal
     - Rails
     - 
     - 0.2 mV

The estimate is 5.2 mV (0.7%) with the pads, and 8.1 mV (1.2%) if each bump
entered its strap at one point. The sign-off analysis of the layout reads
10.0 mV (1.43%) on VDD and 7.1 mV (1.01%) on VSS with the pads, and 13.5 mV
(1.93%) and 8.0 mV (1.14%) from one point a bump, with the worst VDD point at
the window SRAM in the south row, where the current of the macro row gathers
(run record, grid for IR). The same analysis read 3.44% on VDD from one point
a bump with the earlier mesh of 1.6 um straps at 25 um. The width of M8 and M9 is held under the
design rules' 2 um maximum, and the two rails' straps stand 3.2 um apart. M8
to M9 crossings carry arrays of V8 at a 0.3 um cut pitch (36 cuts), and M6 to
M7 and M7 to M8 use a 0.078 um cut pitch, as the via spacing rules require.
M7 is a signal layer, so its straps stay short and sparse.


Scan and clock gating
---------------------

The design has full scan. Every flop except the reset synchronizers' is a
scan flop, whose QN output inverts the chain. There are 16 chains, balanced,
of at most 800 flops. A chain never mixes the two clocks, so no lockup latches
are needed, and no chain ends on a synchronizer's first stage. Flops are
replaced by scan flops after the floorplan and stitched by location after the
first global placement. Shift runs at 100 MHz on both clocks.

Clock gates are ICG cells behind ``irc_clock_gate``, with the test enable tied
to ``scan_en``. They gate each register bank with a common enable (pipeline
stages in blanking, the sequencer, the shadows, the APB registers) and each
SRAM. Each gate's enable includes its domain's reset.

The chains are checked by a shift simulation through all chains, and the
reset by a four-state simulation in which no control output may be unknown
after reset.


ECO design-in
-------------

The ECO revision adds the black-level enable at CTRL bit 3, with the function
given in section `Error diffusion`_. Both of its conditions act inside the
diffusion loop. The base design prepares for it in three ways. The loop keeps
the carry, the integer part and the near-saturation flags of each color as
named signals outside the loop register. The dither region is placed at lower
density, so that new cells land beside the loop. The black-level bit is
reserved in the base register map.

The routed base database and its clock tree are frozen. The ECO adds or moves
at most 400 instances, its new flops join existing clock leaves and scan
chains, and it is a scripted stage on the routed base database. The base RTL
and scripts stay as they are. The ECO's RTL and test changes are a patch that
the build applies to a copy. The ECO netlist is proved equivalent to the
changed RTL and signed off to the same targets.

Any restructuring of the diffusion loop after RTL freeze stays cycle-exact and
is proved equivalent to the RTL at the freeze tag.
