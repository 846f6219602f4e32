Quire-IRC ports and registers
=============================

Quire-IRC has a pixel interface on pix_clk, which takes and delivers two
pixels every cycle with a fixed latency, and an APB4 register file on pclk,
which is asynchronous to pix_clk. This document specifies what is seen at the
ports and in the registers. The arithmetic behind the output values, the input
timing rules and the blanking sequence are given in the Quire-IRC
specification, and the port timing budgets in the Quire-IRC integration notes.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Function
   * - ``pix_clk``
     - in
     - 1
     -
     -
     - Pixel clock
   * - ``pix_rst_n``
     - in
     - 1
     - async
     -
     - Pixel-domain reset, active low
   * - ``vin_de``
     - in
     - 1
     - pix_clk
     - ignored
     - Data enable, high while a pair is valid
   * - ``vin_hsync``
     - in
     - 1
     - pix_clk
     - ignored
     - Horizontal sync, only delayed to ``vout_hsync``
   * - ``vin_vsync``
     - in
     - 1
     - pix_clk
     - ignored
     - Vertical sync, a rising edge starts a frame
   * - ``vin_pix0``
     - in
     - 36
     - pix_clk
     - ignored
     - Left pixel (even x), R in [35:24], G in [23:12], B in [11:0]
   * - ``vin_pix1``
     - in
     - 36
     - pix_clk
     - ignored
     - Right pixel (odd x), same layout
   * - ``vout_de``, ``vout_hsync``, ``vout_vsync``
     - out
     - 1 each
     - pix_clk
     - 0
     - Input syncs delayed by six cycles
   * - ``vout_pix0``, ``vout_pix1``
     - out
     - 30 each
     - pix_clk
     - 0
     - Output pixels, R in [29:20], G in [19:10], B in [9:0]
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, asynchronous to pix_clk
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB-domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - ignored
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - ignored
     - Byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - ignored
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - ignored
     - Write byte strobes
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - undefined
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 0
     - Transfer complete, low while the bus is held
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - undefined
     - Error response for an unmapped address
   * - ``irq``
     - out
     - 1
     - pclk
     - 0
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - both
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - per chain
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - per chain
     -
     - Scan chain outputs, meaningful in shift only

vout_* are 0 from the first pix_clk rising edge after pix_rst_n falls.
apb_pready falls together with presetn, without waiting for a clock edge. irq
takes its reset value by the third pclk rising edge after presetn falls.
apb_prdata and apb_pslverr are undefined in reset, because they are defined
only in the cycle in which a transfer completes. The APB protocol signal PPROT
is not used and is not a port.


Pixel interface
---------------

Every vin_* port is sampled at the rising edge of pix_clk. A pair sampled in
cycle t appears on vout_* in cycle t + 6. vout_de, vout_hsync and vout_vsync
in cycle t + 6 equal vin_de, vin_hsync and vin_vsync sampled in cycle t, and
vout_pix0 and vout_pix1 carry the results for the pair, as given in the
Quire-IRC specification, section Arithmetic. vout_pix0 and vout_pix1 are 0 in
every cycle in which vout_de is 0, and pixel data sampled with vin_de low are
ignored. The block accepts a pair every cycle and has no flow control.

While pix_rst_n is low the input port takes no samples. After pix_rst_n rises, the samples at the first four pix_clk rising
edges are ignored, the sample at the fifth edge is either taken or ignored,
and every sample from the sixth edge on is taken. vout_* stay 0 until the
first sample taken reaches them six cycles later. A VSYNC that is already
high at the first sample taken is not a frame start.


APB interface
-------------

The register file is an AMBA APB4 slave. A transfer has a setup phase of one
cycle and an access phase that ends at the pclk rising edge at which
apb_psel, apb_penable and apb_pready are all high. apb_pready is a level. It
is high, so that transfers complete without wait states, except in these
cases:

- while presetn is low, and after presetn rises until the port opens, which is
  after the fourth pclk rising edge or, if the release meets the first edge,
  after the fifth,
- while a configuration transfer holds the bus, for at most 4 consecutive
  pclk cycles once per frame start.

A transfer whose access phase meets a low apb_pready waits and completes when
apb_pready rises. The hold can begin in any cycle, the first cycle of an
access phase included, and that transfer then waits.

apb_prdata and apb_pslverr are valid in the cycle in which a transfer
completes. apb_pslverr is 1 for an access to an unmapped address, which then
reads 0 and ignores a write. Writes take their bytes from apb_pstrb, and
reads ignore it. A write with no strobe bit set changes nothing. Unused bits
of a register read 0 and ignore writes.


Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 18 30

   * - Offset
     - Name
     - Access
     - Reset value
     - Function
   * - 0x000
     - ID
     - RO
     - 0x5149_5200 + CURVE_POINTS
     - Identification
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0006
     - Enables and hold
   * - 0x008
     - STATUS
     - W1C
     - 0x0000_0000
     - Sticky events
   * - 0x00C
     - IRQ_EN
     - RW
     - 0x0000_0000
     - Interrupt enables
   * - 0x010
     - DECAY
     - RW
     - 0x0000_0000
     - Scan decay
   * - 0x014
     - W_CENTRE
     - RW
     - 0x0000_0100
     - Filter centre weight
   * - 0x018
     - W_EDGE
     - RW
     - 0x0000_0000
     - Filter edge weight
   * - 0x01C
     - W_CORNER
     - RW
     - 0x0000_0000
     - Filter corner weight
   * - 0x020
     - LEAK
     - RW
     - 0x0000_0000
     - History leak
   * - 0x024
     - FRAME_COUNT
     - RO
     - 0x0000_0000
     - Frame starts
   * - 0x400 + 4i
     - HEAT_POINT[i]
     - RW
     - 0x0000_0000
     - Heat curve point, i < CURVE_POINTS
   * - 0x800 + 4i
     - GAIN_POINT[i]
     - RW
     - 0x0000_2000
     - Gain curve point, i < CURVE_POINTS

Every other offset is unmapped: 0x028 to 0x3FC, the heat and gain points with
i >= CURVE_POINTS up to 0x7FC and 0xBFC, and 0xC00 to 0xFFC. Writes to ID and
FRAME_COUNT are ignored without an error.

CTRL bits 0 to 3, DECAY, the weights, LEAK and the curve points are
programming registers. Software can write them at any time, and their values
reach the pixel domain at the next frame start through the configuration
transfer. To change several of them in the same frame, such as the points of
a curve, software sets CTRL.HOLD, writes the registers and then clears HOLD.
Frame starts while HOLD is set leave the pixel domain's configuration as it
was. A write to CTRL sets all of its fields, so HOLD is written together with
the enables that are to stay in force.

ID (0x000)
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 14 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:8
     - TAG
     - RO
     - 0x514952
     - The characters "QIR"
   * - 7:0
     - POINTS
     - RO
     - CURVE_POINTS
     - Points per curve, 17, 33 or 65 (0x21 with 33)

CTRL (0x004)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 14 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - COMP_EN
     - RW
     - 0
     - Apply the zone gains. At 0 the gain is unity.
   * - 1
     - DITHER_EN
     - RW
     - 1
     - Error diffusion. At 0 the output is rounded.
   * - 2
     - SEQ_EN
     - RW
     - 1
     - Run the blanking sequence after a legal frame.
   * - 3
     - BLACK_EN
     - RO
     - 0
     - Reserved in the base revision, reads 0 and ignores writes. In the ECO
       revision it is RW and enables the black-level handling.
   * - 4
     - HOLD
     - RW
     - 0
     - While 1, frame starts copy no register into the pixel domain. Not
       copied itself.
   * - 31:5
     - reserved
     - RO
     - 0
     -

STATUS (0x008)
~~~~~~~~~~~~~~

Each bit is set by an event of the pixel domain and cleared by writing 1 to it
with apb_pstrb[0] set. Writing 0 leaves it unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 14 44

   * - Bits
     - Field
     - Access
     - Reset
     - Event
   * - 0
     - SEQ_DONE
     - W1C
     - 0
     - A blanking sequence completed, at cycle 12,576 of the frame.
   * - 1
     - SEQ_ABANDONED
     - W1C
     - 0
     - A sequence was abandoned by a DE before pass 6 or by a frame start.
   * - 2
     - XFER_MISSED
     - W1C
     - 0
     - A configuration transfer was missed, by cycle 256 of the frame.
   * - 3
     - GEOM_ERROR
     - W1C
     - 0
     - The frame that ended at this frame start was not legal.
   * - 31:4
     - reserved
     - RO
     - 0
     -

IRQ_EN (0x00C)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 14 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 3:0
     - IRQ_EN
     - RW
     - 0
     - Interrupt enable for the STATUS bit of the same position.

DECAY, W_CENTRE, W_EDGE, W_CORNER, LEAK (0x010 to 0x020)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 14 50

   * - Register
     - Bits
     - Access
     - Reset
     - Description
   * - DECAY
     - 7:0
     - RW
     - 0
     - Decay d of the directional scans, in units of 1/256.
   * - W_CENTRE
     - 8:0
     - RW
     - 256
     - Centre weight wc of the diffusion filter, in units of 1/256.
   * - W_EDGE
     - 8:0
     - RW
     - 0
     - Edge weight we.
   * - W_CORNER
     - 8:0
     - RW
     - 0
     - Corner weight wk.
   * - LEAK
     - 4:0
     - RW
     - 0
     - History leak L. A written value above 16 is stored as 16.

FRAME_COUNT (0x024)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 14 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - COUNT
     - RO
     - 0
     - Frame starts since the pixel-domain reset, counted modulo 2^32.

The count is captured when the pclk side acknowledges a configuration
transfer, held or not. The count is that of frame starts up to and including
the frame start of that transfer. The first transfer after a pixel reset
therefore gives 1. A missed transfer does not update it.

HEAT_POINT[i] and GAIN_POINT[i] (0x400, 0x800)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 14 46

   * - Register
     - Bits
     - Access
     - Reset
     - Description
   * - HEAT_POINT[i]
     - 15:0
     - RW
     - 0
     - Point P[i] of the heat curve.
   * - GAIN_POINT[i]
     - 13:0
     - RW
     - 8192
     - Point P[i] of the gain curve, unsigned Q1.13.


Interrupt
---------

Each event of the pixel domain sets its STATUS bit no later than 7 pclk
cycles after the pix_clk cycle in which it occurs. irq is a register that is
high when, in the previous pclk cycle, any STATUS bit and its IRQ_EN bit were
both 1. It stays high until those bits are cleared or their enables removed.
The events and their cycles are listed in section `STATUS (0x008)`_.


Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - ``pix_rst_n`` low
     - ``presetn`` low
   * - Pixel input
     - Takes no samples. Reopens as given in section `Pixel interface`_.
     - Unaffected.
   * - vout_*
     - 0.
     - Unaffected.
   * - apb_pready
     - Unaffected, except that a held bus is released.
     - Low at once. Reopens as given in section `APB interface`_.
   * - Registers, STATUS, irq
     - Unaffected. No event is reported for the reset.
     - Reset values.

The minimum length of each reset, and what each reset does inside the block,
are given in the Quire-IRC specification, section Resets.

Status events are masked around each reset. An event raised while presetn is
low is not reported, and an event raised 10 or more pclk cycles after both
resets are high is reported. An event raised in between may be reported or
not. An event raised less than 7 pclk cycles before either reset falls may be
reported or not. Frame starts follow a similar rule. A frame start while
presetn is low is a missed transfer, a frame start 8 or more pclk cycles after
both resets are high is transferred, and one in between may be either.


Meeting requests
----------------

Register write and frame-start copy
  The pclk side orders them with the hold of the configuration transfer. A
  write that completes before the hold begins is copied at this frame start.
  A transfer whose access phase meets the hold waits with apb_pready low and
  completes after the copy, so its write takes effect at the next frame start.
  The hold begins no later than 6 pclk cycles after the frame start. The same
  rule applies to a write of CTRL.HOLD, whose value at the copy decides
  whether the copy happens.

STATUS event and write-one-to-clear
  When an event sets a STATUS bit in the same pclk cycle as a write clears
  it, the bit stays set. A clear in a later cycle clears it.

APB transfer and presetn
  When presetn falls during a transfer, apb_pready falls at once and the
  transfer does not complete. A transfer whose access phase is held across
  the release completes when the port opens, on registers that are out of
  reset. A write then takes effect, and a read returns the register's value,
  with apb_pslverr for an unmapped address.

APB transfer and pix_rst_n
  The register file keeps working. A transfer held by a configuration
  transfer is released no later than the fourth pclk rising edge after
  pix_rst_n falls. Writes made while the pixel domain is in reset are copied
  at its first frame start that is transferred.

Reset and configuration transfer
  When pix_rst_n falls in any cycle of a transfer, the shadows take the register
  reset values. When presetn falls in any cycle of a transfer, the shadows end
  with either their values before the transfer or a complete copy of the
  registers as they stood before presetn fell. They never take a mix, and never
  values that the reset has written. Frame starts and XFER_MISSED near a reset
  follow the rules in section `Resets at the ports`_.

Gain-map read and pass 6 write
  Fill reads have priority at the gain SRAMs. With legal input the two never
  meet. With illegal line timing, a pass 6 write that meets a fill read is
  lost, and some zones, which are not specified, keep
  their old gains until the next completed sequence.

Curve update and frame start
  A frame start during a series of register writes copies the registers
  written so far together with the old values of the others. Setting
  CTRL.HOLD around the series avoids the mix, as given in section
  `Register map`_.

First DE and the blanking sequence
  The outcome depends on the cycle of the first DE after a frame start at
  which a sequence is due. "Old map" is the gain map before this
  sequence and "new map" the map that it writes. Cycles 16,384 and later are
  normal operation.

  .. list-table::
     :header-rows: 1
     :widths: 24 30 23 23

     * - First DE in cycle
       - Sequence
       - Line 0
       - Lines 1 and later
     * - 0 to 31
       - Abandoned, SEQ_ABANDONED
       - Unspecified gains and residues
       - Old map
     * - 32 to 10,815
       - Abandoned, SEQ_ABANDONED
       - Old map
       - Old map
     * - 10,816 to 12,576
       - Completes, SEQ_DONE
       - Old map
       - New map
     * - 12,577 to 12,607
       - Completes, SEQ_DONE
       - Unspecified gains
       - New map
     * - 12,608 and later
       - Completes, SEQ_DONE
       - New map
       - New map

  When no sequence runs, the frame uses the map as it stands and only a first
  DE in cycles 0 to 31 leaves line 0 with unspecified gains and, unless it is
  the first line after a reset, unspecified residues. Pixels sampled in
  cycles 0 to 255 of a frame may use the enables of CTRL from before or after
  the copy. A frame start during a running sequence is given in the Quire-IRC
  specification, section Blanking sequence.
