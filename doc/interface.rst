MALABO-FTR interface
====================

This is what you see at the ports and registers of ``malabo_ftr``. The
function behind them is given in :doc:`specification`.

Parameters
----------

==========  =======  =========================================================
parameter   default  meaning
==========  =======  =========================================================
``LANES``   2        complex multiply lanes, 2 to 6; latency scales as 1/LANES
==========  =======  =========================================================

Ports
-----

==================  =====  ========  ======  ==================================
port                dir    width     clock   function
==================  =====  ========  ======  ==================================
``core_clk``        in     1                 core clock, 1.0 ns
``core_rst_n``      in     1         async   core reset, active low
``fabric_clk``      in     1                 AHB clock, 2.5 ns
``fabric_rst_n``    in     1         async   AHB reset, active low
``s_slope_tdata``   in     256       core    slope row, point c in 16c+15:16c
``s_slope_tvalid``  in     1         core    slope beat valid
``s_slope_tready``  out    1         core    slope beat ready (registered)
``s_slope_tlast``   in     1         core    last beat of a frame (beat 127)
``s_slope_tuser``   in     1         core    first beat of a frame (beat 0)
``m_layer_tdata``   out    256       core    layer row, point c in 16c+15:16c
``m_layer_tvalid``  out    1         core    layer beat valid
``m_layer_tready``  in     1         core    layer beat ready
``m_layer_tlast``   out    1         core    last beat of a frame (beat 47)
``m_layer_tuser``   out    1         core    first beat of a frame (beat 0)
``hsel``            in     1         fabric  slave select
``haddr``           in     16        fabric  byte address
``htrans``          in     2         fabric  transfer type
``hwrite``          in     1         fabric  write
``hsize``           in     3         fabric  transfer size, 2 (word) only
``hwdata``          in     32        fabric  write data
``hready``          in     1         fabric  previous transfer done
``hreadyout``       out    1         fabric  this slave done
``hresp``           out    1         fabric  1 for ERROR
``hrdata``          out    32        fabric  read data
``scan_en``         in     1                 scan shift enable
``test_mode``       in     1                 resets straight from the pins
``scan_in``         in     8                 scan chain inputs
``scan_out``        out    8                 scan chain outputs
==================  =====  ========  ======  ==================================

All outputs except ``hreadyout`` come straight from registers.
``s_slope_tdata``, ``s_slope_tlast`` and ``s_slope_tuser`` go straight into
registers; ``s_slope_tvalid`` passes gates to the ingest buffer's valid
flags, clock-gate enables and age counters, and ``m_layer_tready`` to the
egress's load enables and the sequencer's latency logic. In functional mode
hold ``scan_en`` and ``test_mode`` low.

Slope stream
~~~~~~~~~~~~

The slope stream is AXI4-Stream with a two-beat input buffer. A beat is
accepted in a cycle with ``s_slope_tvalid`` and ``s_slope_tready`` both high.
``s_slope_tready`` falls when the buffer is full, which happens when a frame's
rows come faster than the lanes take them, and while a first beat waits for
the previous frame to finish or for ``HOLD`` to clear. At most two beats of a
new frame are accepted before it starts. Beats are checked in acceptance
order (specification, Framing errors).

Layer stream
~~~~~~~~~~~~

The layer stream is AXI4-Stream from an output register with a skid register.
``m_layer_tdata``, ``m_layer_tlast`` and ``m_layer_tuser`` hold while
``m_layer_tvalid`` is high and ``m_layer_tready`` is low. A stall on the layer
stream stalls the inverse row transforms and lengthens the frame. The imag
part of each inverse row result is not sent.

AHB-Lite port
~~~~~~~~~~~~~

The AHB-Lite port takes single word transfers. Burst transfers are taken as
a series of single transfers. A transfer is taken in an address phase with
``hsel``, ``hready`` and ``htrans[1]`` high. It ends with OKAY, or with a
two-cycle ERROR response (``hresp`` high with ``hreadyout`` low, then both
high) in these cases:

* ``hsize`` is not 2, or ``haddr[1:0]`` is not 0,
* ``haddr`` is outside the register map and the coefficient window,
* the fabric side sees the core reset,
* the transfer met a fabric reset (specification, Resets).

The slave answers a transfer with a bad size or alignment, and one taken
while the fabric side sees the core reset, without passing it to the core.
Every other transfer crosses to the core, where the register block decodes
the address, and has at least three wait states. A transfer that ends with
ERROR because of its size, alignment or address changes nothing in the tile.

The slave's data phase state is not reset, so that a transfer in its data
phase keeps ``hreadyout`` low through a fabric reset and ends with ERROR.
Such a transfer holds ``hready`` low, so the slave clears its data phase
state in any reset cycle with ``hready`` high. With ``hready`` high during
the fabric reset, as the interconnect drives it when no data phase is open,
and no transfer taken, ``hreadyout`` is therefore high and ``hresp`` low from the second reset
cycle on, whatever the power-up state. Outside its own data phases the slave
drives ``hreadyout`` high and ``hresp`` low.

Registers
---------

Addresses are byte addresses. Reads of unused bits return 0, and writes to
them are ignored. Writes to read-only registers end with OKAY and change
nothing.

=======  ================  ======  ===========  ===================================
address  name              access  reset        contents
=======  ================  ======  ===========  ===================================
0x0000   ``CONTROL``       RW      0            bit 0 ``HOLD``, bit 1 ``ZERO_MODES``
0x0004   ``STATUS``        RO/W1C  0            bit 0 ``BUSY`` (RO),
                                                bit 1 ``SATURATED`` (W1C)
0x0008   ``SCALE``         RW      0x00FF       15:0 stage scale bits
0x000C   ``RECON_SHIFT``   RW      15           4:0 reconstruction shift
0x0010   ``FRAME_COUNT``   RO      0            31:0 frames completed
0x0014   ``ERROR_COUNT``   RO      0            15:0 framing errors
0x0018   ``LATENCY_LAST``  RO      0            15:0 latency of the latest frame
0x001C   ``CONFIG``        RO      ``LANES``    3:0 lane count
0x8000   coefficients      RW      kept         one complex coefficient a word
=======  ================  ======  ===========  ===================================

``CONTROL.HOLD``
  While set, no new frame starts. A frame in flight finishes.

``CONTROL.ZERO_MODES``
  Reserved in the base revision, where it reads 0 and ignores writes. In the
  ECO revision it is read-write, resets to 0 and reads back as written. A
  frame that starts while it is set has the piston (0,0) and waffle (8,8)
  terms of all three layer spectra written as zero, and its other
  frequencies as in the base. A write during a frame takes effect from the
  next frame start (specification, ECO revision). A write to ``CONTROL``
  sets both bits, so read, modify and write it to change ``HOLD`` without
  clearing ``ZERO_MODES``.

``STATUS.BUSY``
  Set from the frame start to the acceptance of its last layer beat, or to the
  end of an abort.

``STATUS.SATURATED``
  Set when any butterfly or reconstruction result clips. Cleared by writing 1.
  If a clip and the clearing write fall in the same cycle, the bit stays set.

``SCALE``, ``RECON_SHIFT``
  Latched at frame start, so a write takes effect from the next frame.

``FRAME_COUNT``
  Counts the frames whose last layer beat was accepted, modulo 2^32.

``ERROR_COUNT``
  Counts framing errors and stays at 0xFFFF once there.

``LATENCY_LAST``
  Cycles from the last slope beat to the last layer beat of the latest frame
  that completed, stalls included, and 0xFFFF if it was longer.

Coefficient window
~~~~~~~~~~~~~~~~~~

The word at ``0x8000 + 4 * (2048k + 256m + 16u + v)`` is the coefficient
``G[k][m]`` at frequency ``(u, v)``, for layer ``k`` = 0 to 2 and map ``m`` = 0 to
7, with the real part in bits 15:0 and the imaginary part in bits 31:16. The
window ends at 0xDFFF, and 0xE000 to 0xFFFF give ERROR. The coefficients keep
their values through both resets and are undefined after power-up.

Requests that meet
------------------

=========================================  =====================================
case                                       outcome
=========================================  =====================================
host coefficient access while the          the host access waits for a cycle
reconstruction reads the coefficients      without a sequencer read; the
                                           reconstruction never waits
host coefficient write during a frame      frequencies read after the write
                                           use the new value, those read
                                           before use the old one
``HOLD`` set during a frame                the frame finishes; the next one
                                           does not start until ``HOLD`` clears
``HOLD`` set in the same cycle as a frame  the frame starts if its first beat
start                                      was taken before the write reached
                                           the register block; ``BUSY`` tells
``SCALE`` or ``RECON_SHIFT`` written       the frame in flight keeps the value
mid-frame                                  latched at its start
``ZERO_MODES`` written mid-frame (ECO      the register reads the new value at
revision)                                  once; the frame in flight keeps the
                                           value latched at its start, for
                                           both terms
``SATURATED`` clear and a clip in one      the bit stays set
cycle
framing error during a frame               the frame is aborted, no layer beat
                                           leaves, ``BUSY`` clears after drain
framing error while ``HOLD`` is set        as above; a ``tuser`` beat that
                                           revealed it waits in the input
                                           buffer with ``BUSY`` clear
core reset during a frame                  the frame is lost; layer beats stop
                                           with ``m_layer_tvalid`` low
core reset during an AHB transfer          OKAY if the core completed it before
                                           the reset, else ERROR; a transfer
                                           that ends with ERROR has changed
                                           nothing
core reset during a coefficient write      the write either completes or does
                                           not start; no other word changes;
                                           the transfer ends with OKAY exactly
                                           when the word was written
fabric reset during an AHB transfer        ERROR once the reset ends; the core
                                           has carried the access out whole or
                                           not at all
fabric reset in the first cycle of an      the ERROR response finishes in the
ERROR response                             next cycle, as AHB-Lite requires
AHB transfer in the first cycle after      held with wait states, then ERROR
``fabric_rst_n`` rises
AHB transfer in the first cycle after      ERROR, because the fabric side
``core_rst_n`` rises                       still sees the core reset
slope beat in the first cycle after        not accepted (``s_slope_tready`` low)
``core_rst_n`` rises
=========================================  =====================================
