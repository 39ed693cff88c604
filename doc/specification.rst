MALABO-FTR tile specification
=============================

The MALABO-FTR tile is the Fourier-domain tomographic reconstructor of a
multi-conjugate adaptive optics controller. It takes one frame of wavefront
slopes from four Shack-Hartmann sensors, transforms each slope map with a 2D
FFT, applies a regularized least-squares reconstructor at every spatial
frequency, transforms the three resulting turbulence-layer spectra back, and
streams the layer phases to the mirror-projection block. The tile is one flat
level, ``malabo_ftr``, built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C).

The ports and registers that you see from outside are given in
:doc:`interface`. This document states the function bit by bit, the internal
structure that the RTL follows, the clocks and resets, and the sizes and
budgets that the floorplan is derived from.

Frame
-----

A frame holds eight real slope maps of 16 x 16 points (map ``m`` = 0 to 7, the
x and y slopes of four sensors). Each map row arrives as one 256-bit slope
beat, and the frame is 128 beats in map-major order: beat ``n`` carries map
``m = n / 16``, row ``r = n % 16``. Point ``c`` of the row is the signed 16-bit
value in bits ``16c+15:16c``.

The tile returns three layer maps of 16 x 16 points (layer ``k`` = 0 to 2) as
48 layer beats in layer-major order, beat ``16k + r`` holding row ``r`` of
layer ``k`` with point ``c`` in bits ``16c+15:16c``.

Frames are processed one at a time. A new frame starts only after the last
layer beat of the previous one has left.

Processing
----------

All arithmetic is exact integer arithmetic. A complex point is stored as one
32-bit word with the real part in bits 15:0 and the imaginary part in bits
31:16, both signed. The reference model (``model/``) implements the steps
below literally and is bit-exact to the RTL on every layer beat.

Phases
~~~~~~

The sequencer runs these phases in order for each frame.

=====================  ======================================================
phase                  work
=====================  ======================================================
ingest                 forward 16-point transform of each slope row (imaginary
                       part zero), written to the banks as it lands
forward columns        forward transform of each of the 128 columns
                       (8 maps x 16 columns)
reconstruction         at each of the 256 frequencies, three layer values from
                       the eight map values, written over maps 0 to 2
inverse columns        inverse transform of the 48 columns of layers 0 to 2
inverse rows           inverse transform of the 48 rows of layers 0 to 2,
                       whose real parts leave as layer beats
=====================  ======================================================

One-dimensional transform
~~~~~~~~~~~~~~~~~~~~~~~~~

A 16-point transform works in place on points ``x[0]`` to ``x[15]`` in four
radix-2 stages ``s`` = 0 to 3 with span ``h = 8 >> s``. Stage ``s`` applies a
butterfly to every pair ``(i, i + h)`` with ``i & h == 0``, using the twiddle
exponent ``e = bitrev3(i >> (4 - s))`` (the three-bit reversal of the group
number, so that stage 0 uses ``e = 0``, stage 1 uses 0 and 4, stage 2 uses 0, 4,
2, 6 and stage 3 uses 0, 4, 2, 6, 1, 5, 3, 7). After stage 3, position ``p``
holds frequency ``bitrev4(p)``. The result is written back in natural order,
so index ``j`` of the output is taken from position ``bitrev4(j)``.

The twiddle factor is ``w = C[e] - j S[e]`` for a forward transform and
``w = C[e] + j S[e]`` for an inverse one, with these signed 16-bit values.
Note that a factor of +1 is represented by 32767, so that the trivial twiddle
carries a gain of 32767/32768.

=====  ======  ======  ======  ======  ======  ======  ======  ======
e      0       1       2       3       4       5       6       7
=====  ======  ======  ======  ======  ======  ======  ======  ======
C[e]   32767   30273   23170   12539   0       -12539  -23170  -30273
S[e]   0       12539   23170   30273   32767   30273   23170   12539
=====  ======  ======  ======  ======  ======  ======  ======  ======

A butterfly on ``a = x[i]`` and ``b = x[i + h]`` computes, for the real and the
imaginary part separately:

1. the product ``p = w * b``, whose parts ``wr*br - wi*bi`` and
   ``wr*bi + wi*br`` need 33 signed bits,
2. the sums ``t0 = a * 2^15 + p`` and ``t1 = a * 2^15 - p``, which need 34
   signed bits,
3. ``y = (t + 2^(14 + k)) >> (15 + k)`` with an arithmetic shift, where
   ``k`` is the stage's scale bit (0 or 1), so the result is rounded half up,
4. saturation of ``y`` to -32768 to 32767, which sets the sticky ``SATURATED``
   status bit when it clips. This holds for every butterfly, including the
   imaginary parts of the inverse row results that are not sent.

``x[i]`` receives the result from ``t0`` and ``x[i + h]`` the one from ``t1``.
No intermediate value is truncated before step 3, because ``w * b`` alone can
reach 46,341 and a sum of it with ``a`` can reach about 79,100 (for example
``a = 30000``, ``b = 30000 - 30000j`` and ``w = exp(+j pi/4)`` give
``t0 / 2^15 = 72426``, which must saturate and not wrap).

The scale bits come from the ``SCALE`` register, four bits for each kind of
transform, bit ``s`` of each group for stage ``s``:

==========  =====================
bits        transform
==========  =====================
3:0         forward row
7:4         forward column
11:8        inverse column
15:12       inverse row
==========  =====================

Two-dimensional transforms
~~~~~~~~~~~~~~~~~~~~~~~~~~

The forward 2D transform of a map first transforms each row (over the column
index ``c``) and then each column (over the row index). Afterwards frequency
``(u, v)`` of map ``m`` is the point at row ``u``, column ``v``. The inverse
transform of a layer first transforms each column of the layer spectrum (over
``u``) and then each row (over ``v``). Each inverse row result leaves as one
layer beat, point ``c`` carrying the real part of output index ``c``. The
imaginary parts of the inverse row results are dropped.

Reconstruction
~~~~~~~~~~~~~~

At each frequency ``f = 16u + v`` the layer value of layer ``k`` is

``L[k] = sum over m = 0..7 of G[k][m][f] * X[m]``

where ``X[m]`` is map ``m``'s forward spectrum at ``f`` and ``G`` is the
coefficient set loaded by the host (:doc:`interface`, coefficient window).
Each complex product is exact at 33 bits per part (the imaginary part of
``(-32768 - 32768j)^2`` is 2^31), and the sum of eight is exact at 36 bits.
The sum is then rounded and shifted by ``sh = RECON_SHIFT`` (0 to 31):
``y = (acc + 2^(sh - 1)) >> sh`` for ``sh > 0`` and ``y = acc`` for
``sh = 0``, arithmetic shift, then saturated to 16 bits as for a butterfly,
which sets ``SATURATED`` when it clips. ``L[k]`` is written in place of map
``k``'s value at ``f``, so layers 0 to 2 occupy the storage of maps 0 to 2
from then on.

Settings
~~~~~~~~

``SCALE``, ``RECON_SHIFT`` and, in the ECO revision, ``CONTROL.ZERO_MODES``
are latched when a frame starts. A frame never runs on a mix of old and new
settings. A coefficient is read at each frequency as it stands in the
coefficient SRAMs when the reconstruction of that frequency reads it.

Frame control
-------------

Frame start and busy
~~~~~~~~~~~~~~~~~~~~

A frame starts when its first beat (the beat with ``s_slope_tuser`` set) is
taken from the ingest buffer into processing, which is the cycle in which
the sequencer decides to take it. This happens only when no earlier frame is
in flight and ``CONTROL.HOLD`` is clear. ``STATUS.BUSY`` is set from that
cycle until the last layer beat has been accepted on the layer stream, or
until an aborted frame has drained.

The host updates coefficients with this sequence: set ``HOLD``, poll until
``BUSY`` reads 0, rewrite the coefficients, clear ``HOLD``. In the ECO
revision each of these writes to ``CONTROL`` keeps ``ZERO_MODES`` as it
stands, by reading the register first. While ``HOLD`` is
set, a first beat can wait in the ingest buffer with ``BUSY`` clear, and its
frame starts when ``HOLD`` is cleared.

Framing errors
~~~~~~~~~~~~~~

The ingest checks each beat against the beat count that it expects, in the
order the beats were accepted. A beat is checked, and its error counted, when
it reaches the head of the two-beat input buffer, so a waiting first beat
starts its frame before an error behind it aborts that frame.

===========================  =================================================
case                         outcome
===========================  =================================================
``tuser`` on beat 1 to 127   error; the frame is aborted; the beat is taken as
(early ``tuser``)            beat 0 of the next frame
``tlast`` on beat 0 to 126   error; the frame is aborted; the beat is dropped;
(early ``tlast``)            beats are dropped until one with ``tuser``
no ``tlast`` on beat 127     error; the frame is aborted; the beat is dropped;
(missing ``tlast``)          beats are dropped until one with ``tuser``
no ``tuser`` on an expected  error; the beat is dropped; beats are dropped
beat 0 (missing ``tuser``)   until one with ``tuser``
===========================  =================================================

A beat with both ``tuser`` and ``tlast`` is always an error and is dropped,
and in mid-frame it also aborts the frame. It counts as one error, also when
it arrives while the ingest is dropping beats. A beat 127 with ``tuser`` and
without ``tlast`` is one error, an early ``tuser``. Beats without ``tuser``
that are dropped while the ingest is already dropping (after a reset or
after an error) are not counted again. Each error adds one to ``ERROR_COUNT``. An aborted frame lets the row transforms in
flight finish, writes no further bank data, sends no layer beat, and returns
the sequencer to idle. ``BUSY`` clears once the abort has drained, and
``FRAME_COUNT`` does not advance.

After a core reset the ingest drops beats until one arrives with ``tuser`` set.
These drops are not framing errors.

Latency
~~~~~~~

The latency of a frame is the number of ``core_clk`` cycles from the
acceptance of its last slope beat to the acceptance of its last layer beat
(the difference of the two cycle numbers), with no stall on the layer stream. With ``LANES`` = 4 it must not exceed 5,000
cycles, and the bound scales as ``5000 * 4 / LANES``. The register
``LATENCY_LAST`` reports it for the latest frame that completed (stalls
included).

Lane count
~~~~~~~~~~

The lane count is set from the trial synthesis so that the tile comes nearest
to its planned size of about 50,000 cells. The first synthesis at commit
d87564d with ``LANES`` = 4 (flow synthesis script, SS corner) gave 129,251
cells, of which each lane took about 28,100 and the rest of the tile about
16,800. ``LANES`` = 2 is therefore the default. Synthesis at commit 145cafe
gave 71,696 cells (14 of them SRAMs) and 8,290 um2 of standard cells, which is
still about 43% over the planned size. Nothing is added or removed to close
that gap. The tile meets its latency bound at every legal lane count.

Structure
---------

The units and their modules are listed below. Every module is in a file of
its own name under ``rtl/``.

========================  ====================================================
module                    function
========================  ====================================================
``malabo_ftr``            top level
``slope_ingest``          skid buffer, frame counting and checking, rows to lanes
``lane`` (``LANES``)      operand store, twiddle table, pipelined complex
                          multiplier, add or accumulate, round, scale, saturate
``bank_read_crossbar``    8 banks to 8 point positions, undoing the rotation
``bank_write_crossbar``   lane select, 8 positions to 8 banks, registered write
                          command (phase, map, row, column) beside the banks
``bank_address``          one 8-bit address for each bank from the access kind
``bank_sram`` (8)         wraps ``fakeram7_256x32``
``coefficient_store``     6 coefficient SRAMs, read staging, host read-modify-write
``coefficient_sram`` (6)  wraps ``fakeram_256x128``
``layer_egress``          output register and skid, frame framing
``sequencer``             phases, job dispatch, bank port schedule, latency
``register_block``        control, status, settings, counters, coefficient window
``ahb_slave``             AHB-Lite slave in the fabric domain
``register_bridge``       four-phase request and acknowledge between the domains
``clock_gate``            wraps ``ICGx1_ASAP7_75t_R``
``bit_synchronizer``      two-flop synchronizer
``reset_synchronizer``    asynchronous assertion, synchronized release, pipeline
========================  ====================================================

Bank map
~~~~~~~~

The frame lives in eight single-port banks of 256 x 32 bits. Point ``(m, r, c)``
(map or layer ``m``, row ``r``, column ``c``) is stored in bank
``(m + r + c) mod 8`` at address ``{m[2:0], r[3:0], c[3]}``. Three access kinds
touch every bank exactly once, so each takes one bank access:

=====================  ==============================  ==========================
access                 points                          bank of position ``p``
=====================  ==============================  ==========================
half row               ``(m, r, 8h + p)``, p = 0..7    ``(m + r + p) mod 8``
half column            ``(m, 8h + p, c)``, p = 0..7    ``(m + c + p) mod 8``
frequency              ``(p, u, v)``, p = 0..7         ``(p + u + v) mod 8``
=====================  ==============================  ==========================

``bank_address`` gives each bank its own address from the access kind, and
the read crossbar rotates the eight read words back into position order. The
reconstruction write-back is a frequency access that writes positions 0 to 2
only.

The bank array makes one access per cycle, a read or a write, on up to eight
banks. Bank inputs come from registers beside the banks. A bank's read data
is used by the lane's operand store in the cycle after the SRAM's clock edge,
through the read crossbar, with no register in between. The single-port
schedule below depends on this fixed latency. The SRAM's read data is not
defined after a cycle without a read, so it is used only in the cycle after a
read.

Lanes
~~~~~

Each lane owns one job at a time: a 16-point transform or one frequency of
the reconstruction. A lane issues one butterfly or one multiply-accumulate
per cycle through a five-stage pipeline:

=====  ================================================================
stage  work
=====  ================================================================
1      operand read from the store, twiddle from the table
2      the four 16 x 16 products as carry-save rows (Baugh-Wooley
       partial products in a Wallace tree)
3      complex product: real part ``rr - ii`` and imaginary part
       ``ri + ir``, resolved to 34 bits
4      butterfly sums ``a * 2^15 + 2^(14+k) +- p``, 34 bits
5      round, scale and saturate the butterfly results and write them to
       the store, or accumulate a reconstruction product
=====  ================================================================

A result written by stage 5 is readable by an operand read five issue slots
after its butterfly issued. A reconstruction sum takes one more stage after
its eighth product, which shifts, rounds and saturates it into the layer's
result register. The accumulator starts each layer at the rounding constant
``2^(sh - 1)`` (0 for ``sh = 0``), so that the shift needs no further add.

The operand store holds 32 complex entries. For transforms it is two halves
of 16 entries, so one half computes while the other writes back its result
and loads the next job. For the reconstruction it holds the eight map values
of one frequency in entries 0 to 7 and its 24 coefficients in entries 8 to
31 (``G[k][m]`` in entry ``8 + 8k + m``), and three result registers hold the
layer values until write-back.

The butterflies of a transform issue in 32 consecutive cycles in this fixed
order, naming each butterfly by its lower point ``i``:

=======  =====================================
stage    lower points in issue order
=======  =====================================
0        0, 1, 2, 4, 3, 5, 6, 7
1        0, 8, 1, 2, 3, 9, 10, 11
2        0, 1, 4, 5, 8, 9, 12, 13
3        0, 2, 4, 6, 8, 10, 12, 14
=======  =====================================

Every operand read in this order comes at least five slots after the write of
the same entry. An assertion in the lane checks that no operand read hits an
entry with a write pending.

A reconstruction job issues 24 multiply-accumulates, eight for each layer
``k`` in map order. The accumulator is loaded at the first product of each
layer, and the rounded result is moved to the layer's result register after
the eighth.

Bank port schedule
~~~~~~~~~~~~~~~~~~

The sequencer runs a free-running 32-cycle loop, and cycle ``s`` of the loop
is called slot ``s``. Lane ``l`` owns the four bank slots ``4l + 5`` to
``4l + 8``, so up to six lanes share the port without conflict. A bank slot is
the cycle in which the SRAM inputs hold the access. The sequencer decides the
lane's work in slot ``4l + 2``. Every control that it sends to the lanes, the
banks, the egress and the ingest leaves it from a register, so a bank command
is formed two cycles ahead of its bank slot and registered once in the
sequencer and once beside the banks. The table gives the slots of one window,
as offsets from ``4l``.

======  =====================================  ==================================
offset  transform job                          reconstruction job
======  =====================================  ==================================
2       decide write-back and load             decide write-back and load
3       hand an inverse row result to the      read request to the coefficient
        egress                                 store
4                                              coefficient SRAM read
5       write back output indices 0 to 7       read the frequency (8 map values)
6       write back output indices 8 to 15      write back the previous frequency
                                               (positions 0 to 2); map values and
                                               coefficients enter the store
7       read points 0 to 7                     first multiply-accumulate (to 30)
8       read points 8 to 15; points 0 to 7
        enter the store
9       points 8 to 15 enter the store
10      first butterfly (to 41)
======  =====================================  ==================================

Read data enters the operand store at the end of the cycle after its bank
slot, through the read crossbar, with no register in between. The row of a
forward row transform comes from the ingest instead of the banks. The
sequencer takes it at offset 4, and it leaves the ingest buffer for the store
at offset 5, after the store half has been read for its write-back. Its first
butterfly issues at offset 10 as for a bank load.

The decisions see the egress's ready and the ingest's head one cycle before
the beat or the row is handed over. Both still hold in that cycle, because no
other beat and no other take falls between, and the ready can only rise.

A transform job therefore writes back in the second loop after its load, its
last result being written to the store at offset 45. A reconstruction job
writes back in the next loop, its third layer value being written to its
register at offset 35.
Each lane keeps the older and the newer job it holds. A write-back is decided
when the older job has finished, and a load when the store has room: a free
half for a transform, the whole store for a reconstruction. So a lane loads
one job a loop, and four lanes use half of the bank port.

Jobs are handed to lanes in order, one to each lane's window in turn. A phase
that reads what the previous phase wrote starts only after every job of the
previous phase has been handed out and had its write-back decided. Its first
job goes to the next lane whose decision slot follows, and the rest follow in
lane order. The write-back of a reconstruction in bank slot ``4l + 6`` comes
before any read that a later window makes. Inverse row results go to the
egress in job order. A lane whose layer beat the egress cannot take, or whose
beat is not next in order, keeps the beat and takes no new job until it has
handed the beat over in a later window.

An aborted frame writes nothing more to the banks and hands nothing to the
egress. The lanes finish the transforms they have started, and the sequencer
returns to idle 64 cycles after the abort.

The latency of a frame with ``LANES`` = 4 is given below, from the
acceptance of the last slope beat to the acceptance of the last layer beat
with no stall. These figures come from a simulation of the RTL of commit
670bf00 against the model's cases, run outside the bench with the lane count
overridden.

============================  =============================  ===============
phase (``LANES`` = 4)         jobs                           cycles
============================  =============================  ===============
ingest, after the last beat   last row: wait, load, compute  71
forward columns               128 column transforms          1,088
reconstruction                256 frequencies                2,080
inverse columns               48 column transforms           448
inverse rows                  48 row transforms              447
total                                                        4,134
============================  =============================  ===============

The total varies by up to 16 cycles with the slot at which the frame's first
row arrives. It is 17% under the bound of 5,000 cycles. With ``LANES`` = 2, 3,
5 and 6 the measured latency is 7,998, 5,434, 3,378 and 2,862 cycles, each
under its scaled bound. The bench measures the latency of every frame of the
sustained workload and prints the worst, which was 7,998 cycles at the
default of two lanes (bench ``workload`` run at commit 81251e4), or 3,999
scaled to four lanes.

Coefficient store
~~~~~~~~~~~~~~~~~

Six SRAMs of 256 x 128 bits hold the 6,144 complex coefficients. SRAM
``2k + (m >> 2)`` holds layer ``k`` and maps ``4(m >> 2)`` to ``4(m >> 2) + 3``, at
address ``f``, with map ``m`` in bits ``32(m & 3) + 31 : 32(m & 3)``. The
sequencer reads all six at one frequency, which gives the 24 coefficients of
that frequency, and the read data is registered at each SRAM's channel mouth
before it goes to the lanes. A read requested in one cycle is at the SRAMs in
the next and in the staging registers two cycles later.

A host access is a read of one 128-bit word followed, for a write, by a write
of the word with the new coefficient merged in. The store issues each of the
two SRAM accesses in a cycle in which the sequencer does not read, so the
reconstruction never waits for the host. The SRAM enables, write enables and
address come straight from registers with synchronous reset, so a reset can
stop a host access between its read and its write but never changes another
word.

Register access
~~~~~~~~~~~~~~~

The AHB slave runs on ``fabric_clk``. It takes one transfer at a time, holds
the bus with wait states, and passes the transfer to the register block on
``core_clk`` through the register bridge: a request flag goes to the core
through a two-flop synchronizer, the core carries out the access and raises an
acknowledge flag that returns through a two-flop synchronizer, and both flags
then return to zero in the same way. The address, write data and direction
are held in registers without reset, which change only while the request
flag is low, and the read data and response likewise while the acknowledge
flag is low.

Clocks
------

===============  =======  =====================================================
clock            period   clocks
===============  =======  =====================================================
``core_clk``     1.0 ns   everything except the AHB slave and the fabric half
                          of the bridge
``fabric_clk``   2.5 ns   the AHB slave and the fabric half of the bridge
===============  =======  =====================================================

The clocks are asynchronous to each other. ``fabric_clk`` may stop between
AHB transfers. The only crossings are the
bridge's request and acknowledge flags, the held fields that they qualify,
and each domain's view of the other's reset. Clock gates sit on each lane,
each operand-store half, the ingest and egress data registers and the
coefficient staging. Every gate's enable is ORed with its domain's reset, so
that a synchronous reset always gets clock edges. Valid and handshake flops
are on ungated clocks.

Resets
------

Each reset pin drives a ``reset_synchronizer`` in its own domain: two flops
that assert asynchronously and release on the clock, followed by two plain
flops. The domain's logic takes its synchronous reset from the last flop, so
the reset reaches every register, clock-gate enable and SRAM control on the
same clock edge, in assertion as in release. Registers have synchronous
resets, because the kit's scan flops have no asynchronous reset. In
``test_mode`` the synchronizer's output follows its reset pin directly.

Each domain sees the other's reset through a ``bit_synchronizer`` on the other
domain's synchronized reset, so both edges of that view are synchronous to
the receiving clock.

==================  =========================================================
event               behaviour
==================  =========================================================
core reset          from the third ``core_clk`` edge after ``core_rst_n``
                    falls until the fifth edge after it rises, the core logic
                    is in reset: ``s_slope_tready`` and ``m_layer_tvalid`` are
                    low, the frame in flight is lost, the registers return to
                    their reset values and the coefficient SRAMs keep their
                    contents. An AHB transfer that the fabric side starts
                    while it sees the core reset gets an ERROR response. A
                    transfer already passed to the core ends with OKAY if the
                    core completed it before its reset, else with ERROR.
fabric reset        from the third ``fabric_clk`` edge after ``fabric_rst_n``
                    falls until the fifth edge after it rises, the AHB slave
                    is in reset and the core keeps processing. The slave
                    holds ``hreadyout`` high unless a transfer addressed to it
                    is in its data phase, in which case ``hreadyout`` stays
                    low until the reset ends and the transfer then gets an
                    ERROR response. A transfer that the core has already
                    taken is carried out whole, and it still ends with ERROR.
                    The core takes no new request while it sees the fabric
                    reset.
both resets         as each alone. The order of release is free.
==================  =========================================================

The minimum length of either reset is 40 ns, which is 40 ``core_clk`` cycles
and 16 ``fabric_clk`` cycles. It covers the synchronizer and pipeline (four
edges), the other domain's view (three edges of the other clock), the
withdrawal of a request or acknowledge through the bridge (two synchronizer
stages each way), and the drain of every pipeline that the reset clears.

Test
----

Scan is mux-D with ``SDFHx*`` cells, whose ``QN`` output inverts the chain.
There are eight chains, entered at ``scan_in[i]`` and left at
``scan_out[i]``. Chains 0 to 6 hold the ``core_clk`` flops, balanced within 5%.
Chain 7 holds the ``fabric_clk`` flops. No chain mixes clocks or ends on a
synchronizer's first stage. ``scan_en`` selects the scan path and opens every
clock gate through its test enable. ``test_mode`` makes each reset
synchronizer pass its pin straight through. The scan ports are in the RTL with
``scan_out`` tied low, and the chains are stitched after placement.

ECO revision
------------

The ECO revision adds one setting, ``CONTROL.ZERO_MODES`` (bit 1 of
``CONTROL``, reset value 0), that removes the piston and waffle terms from
the reconstruction. It is the base tile in every other respect, and with the
bit clear it gives the base's layer beats exactly.

Function
~~~~~~~~

A frame that starts while ``ZERO_MODES`` is set writes zero, real and
imaginary part, for ``L[k]`` at frequencies (0,0) and (8,8) of every layer
``k``. Every other frequency is written as the Reconstruction section gives
it. Only the write-back changes, so a reconstruction sum at (0,0) or (8,8)
that clips still sets ``SATURATED``.

The bit is latched at frame start with ``SCALE`` and ``RECON_SHIFT``, so a
frame never zeroes one of the two terms and keeps the other. A write to
``ZERO_MODES`` during a frame changes what the register reads at once, and
takes effect from the next frame start. A core reset clears the bit. An
aborted frame writes nothing more, so the bit does not matter to it.

Structure
~~~~~~~~~

The change is three flops and about 120 gates:

=========================  ====================================================
module                     change
=========================  ====================================================
``register_block``         the ``ZERO_MODES`` flop, written and read with
                           ``HOLD`` in ``CONTROL``
``sequencer``              the frame's copy of the bit, latched with
                           ``SCALE`` and ``RECON_SHIFT``
``bank_write_crossbar``    a flag registered with the write command, set for
                           the write-back of (0,0) or (8,8) in a zeroing
                           frame, and 96 gates that zero the write data of
                           banks 0 to 2 while it is set
=========================  ====================================================

Both frequencies have rotation 0 in the bank map, so layers 0 to 2 are
written to banks 0 to 2 and the other banks need no gate. The write data of
banks 0 to 2 passes one gate after its register, which is the one exception
to bank inputs coming straight from registers. The gate is not put ahead of
the register, because the sequencer's path into it is the slowest path of
the base.

Build
~~~~~

The base RTL stays frozen, and ``make`` applies the ECO as a patch to a copy
of the sources (``eco/``). The layout of the revision is the base's final
database with the new logic copied in by ``flow/eco.tcl``. Macro placement,
the power grid and the clock tree are kept, the clock tree with its wires,
and the new flops join existing ``core_clk`` leaves and an existing scan
chain. Only the leaves that they join are routed again, and the signal
nets are routed around the other clock wires. At most 300 cells are added
or moved. ``signoff/malabo_ftr_eco.toml`` signs the revision off against
the same limits as the base.

On the final database of run rel-11, run rel-12e added 164 cells: 141
copied gates, the three flops on two leaves, four buffers for the flag's
fanout of 96 and 16 repeaters on long new nets. It moved 2 base cells, one
in the edit and one that the route fix sized up, and removed 12 gates that
no longer drove anything.

RTL freeze
----------

The RTL is frozen at commit 1ff323d, whose last change starts the
``LATENCY_LAST`` count at the beat that the ingest takes as a frame's beat
127, so that a dropped beat with ``tlast`` starts nothing. An RTL change needs a reason from a report, a
review finding or a failing test, and its commit message must give it.
