MALABO-FTR integration
======================

``malabo_ftr`` is the Fourier-domain tomographic reconstructor tile: one flat
hard block in ASAP7 with 14 SRAMs, a 256-bit slope stream in on its west edge,
a 256-bit layer stream out on its east edge, and a 32-bit AHB-Lite register
port, its two clocks, two resets and the test pins on its south edge. It is
closed for 1.0 GHz at SS (0.63 V, 100 C). This guide tells you how to place,
clock, feed and test the tile in the chip. The function is given in
:doc:`specification`, and the ports and registers in :doc:`interface`.

The tile is not signed off yet. Every figure below names the run that made it.
The RTL is frozen at commit 1ff323d, which repairs ``LATENCY_LAST``. Run
``rel-11`` built the base of that RTL, and its sign-off run gave SIGNOFF
PASS: routing, LVS and DRC pass, and setup, hold, slew and capacitance
pass at every corner. Run ``rel-12e`` built the ECO revision on that
base, keeping its clock wires, and its sign-off run gave SIGNOFF PASS as
well. The tile's own clock check still fails on both (see Open items). The
base's views come from run ``rel-11``, the ECO revision's from run
``rel-12e``.

Views
-----

``make views`` writes the hand-off views of one revision into its build
folder. ``VIEW_DB`` names the folder that holds the revision's ``final.odb``,
``final.gds`` and ``final.v``, and ``VIEW_DESIGN`` the top cell that the
database must hold. The defaults are the base revision in
``build/malabo_ftr``. Each step stops on a missing input or a tool error and
leaves no view behind (``make views-fault``).

==============================  ============================================================
file (under ``VIEW_DB/views``)  contents
==============================  ============================================================
``malabo_ftr.gds``              the flow's final GDS. The SRAMs are black boxes, because
                                the PDK ships them as LEF and Liberty only
``malabo_ftr.lef``              abstract with every pin, M1 to M6, M8 and M9 blocked over
                                the whole tile, and M7 blocked only between the keep-out
                                stripes
``malabo_ftr.v``                final netlist without taps and fillers
``malabo_ftr_SS.lib``,          timing models of the ``func`` mode, each written in an
``_TT.lib``, ``_FF.lib``        OpenROAD session with that corner alone
``malabo_ftr_SS.spef``,         parasitics extracted from ``final.odb`` with the platform's
``_TT.spef``, ``_FF.spef``      rules
``malabo_ftr_func.sdc``,        each mode's constraints as read on the extracted layout
``_shift.sdc``
``malabo_ftr_pins.tsv``         the pin order of the stream edges
==============================  ============================================================

The platform's extraction rules hold a single process corner, so the three
SPEF files carry the same resistance and capacitance, and the corners differ
only in their cell libraries. The timing models are written from the
functional SDC with the driving cell taken off the two clock ports, because
the model counts a clock port's driving cell into every arc. In run
``pass-1`` the sign-off run, whose SDC keeps the driver, reports a
``core_clk`` arrival of 465.9 ps at SS, against a mean register arrival of
384.5 ps in the views session. The SDC views name a reference register for
every port delay, because the committed SDC places the port budgets at the
mean register arrival through the sign-off command's ``/opt/signoff/sdc.tcl``,
which your tools do not have. The commented source of each mode is in
``constraints/``.

Outline and pins
----------------

==========================  =========================================
figure (run ``pass-1``)     value
==========================  =========================================
die                         233.55 x 168.48 um
core (2.16 um margin)       229.23 x 164.16 um
routing layers of the tile  M1 to M7, supply straps on M8 and M9
pin length                  0.192 um, on the die edge
==========================  =========================================

========  =====  =====  =========  ======================================================
edge      layer  pitch  ports      order
========  =====  =====  =========  ======================================================
west      M4     0.384  slopes     as in ``constraints/malabo_ftr_pins.tsv``
east      M4     0.384  layers     as in ``constraints/malabo_ftr_pins.tsv``
south     M5     0.576  the rest   west to east: ``hsel``, ``haddr[0]`` to ``[15]``,
                                   ``htrans[0:1]``, ``hwrite``, ``hsize[0:2]``,
                                   ``hwdata[0:31]``, ``hready``, ``hreadyout``,
                                   ``hresp``, ``hrdata[0:31]``, ``fabric_clk``,
                                   ``fabric_rst_n``, ``core_rst_n``, ``core_clk``,
                                   ``scan_en``, ``test_mode``, ``scan_in[0:7]``,
                                   ``scan_out[0:7]``
========  =====  =====  =========  ======================================================

The slope front end and the mirror-projection block abut the stream edges,
so their pin order is fixed by the file ``constraints/malabo_ftr_pins.tsv``.
It lists each stream pin with its edge, its layer and its distance south of
the edge's first pin. Each edge starts with ``tvalid``, ``tready``,
``tuser`` and ``tlast`` at its north end and continues with ``tdata[0]`` to
``tdata[255]`` southward. The first pin lies on an M4 track 2 um below the
core's top edge, at y = 164.316 um in run ``pass-1``, so ``tdata[255]`` lies
at y = 64.860 um. The file is written by ``scripts/pin_order.py``
(``make pin-order``) and must not be edited by hand. The pin stage places the
stream pins from it, and ``make check-final`` compares every stream pin of
``final.odb`` with it. ``make check-pins-fault`` shows that comparison failing
on a copy of the file with two data bits swapped. ``core_clk`` is the pin
nearest the middle of the south edge (x = 116.796 um).

Clocks and resets
-----------------

===============  ======  =================================================
clock            period  clocks
===============  ======  =================================================
``core_clk``     1.0 ns  everything except the AHB-Lite slave and the
                         fabric half of the register bridge
``fabric_clk``   2.5 ns  the AHB-Lite slave and the fabric half of the
                         register bridge
===============  ======  =================================================

The two clocks are asynchronous to each other, and you need not relate them
at the top. In shift mode both run at 10 ns.

Each reset is active low, asserts asynchronously and is released inside the
tile by a synchronizer on its own clock, so you can drive it from any
source. Hold each reset low for at least 40 ns, which is 40 ``core_clk``
cycles and 16 ``fabric_clk`` cycles, with both clocks running. The order in
which the resets are released is free.

==================  =========================================================
reset               what each domain sees
==================  =========================================================
``core_rst_n``      The core is in reset from the third ``core_clk`` edge
                    after the fall to the fifth edge after the rise.
                    ``s_slope_tready`` and ``m_layer_tvalid`` are low, the
                    frame in flight is lost and the coefficients are kept.
                    The fabric side sees the core reset through a
                    synchronizer and answers every new AHB-Lite transfer
                    with ERROR until it sees the reset end.
``fabric_rst_n``    The AHB-Lite slave is in reset over the same edges of
                    ``fabric_clk``, with ``hreadyout`` high unless a transfer
                    is in its data phase, which then ends with ERROR. The core
                    keeps processing frames and takes no new register access
                    while it sees the fabric reset.
==================  =========================================================

After a core reset the slope stream drops beats until one arrives with
``s_slope_tuser`` set, so start every frame at a frame boundary.

Port budgets
------------

Each budget is the delay outside the tile, counted from the mean clock
arrival at the tile's registers. Each input is driven by a
``BUFx2_ASAP7_75t_R`` and each output has 10 fF of load. The minimum delay is
0 on every port.

===================================================  ======  =============  ==========
ports                                                clock   func (ps)      shift (ps)
===================================================  ======  =============  ==========
``s_slope_tdata``, ``tvalid``, ``tlast``, ``tuser``  core    500 in         4,000
``s_slope_tready``                                   core    500 out        4,000
``m_layer_tdata``, ``tvalid``, ``tlast``, ``tuser``  core    400 out        4,000
``m_layer_tready``                                   core    400 in         4,000
AHB-Lite inputs                                      fabric  1,000 in       4,000
``hreadyout``, ``hresp``, ``hrdata``                 fabric  1,000 out      4,000
``scan_in[0:6]``                                     core    held at 0      4,000 in
``scan_out[0:6]``                                    core    1,000 at most  4,000 out
``scan_in[7]``                                       fabric  held at 0      4,000 in
``scan_out[7]``                                      fabric  1,000 at most  4,000 out
``core_rst_n``, ``fabric_rst_n``                     none    1,000 at most  held at 1
===================================================  ======  =============  ==========

"Held at" is a case analysis, so the port is not timed in that mode.
"1,000 at most" is a 1.0 ns maximum delay without a clock and without a
hold check: the resets assert asynchronously, and nothing reads
``scan_out`` in functional mode. All outputs except ``hreadyout`` come
straight from registers. ``s_slope_tdata``, ``s_slope_tlast`` and
``s_slope_tuser`` go straight into registers; ``s_slope_tvalid`` and
``m_layer_tready`` pass gates first (interface, Ports). In functional mode
``scan_en`` and ``test_mode`` must be held low.

Clock insertion and skew
------------------------

You must balance the top's clock tree against the tile's insertion delay.
The figures below come from the timing-view sessions of ``make views`` on
run ``rel-11``'s base (the repaired RTL, view scripts of commit e9853e6),
rising edges, with the clock ports undriven and the extracted wires of its
final database. The latency range is that of the register and SRAM clock
pins, and the skew is the spread of that range.

==================================  ============  ============  ============
figure (run ``rel-11``)             SS            TT            FF
==================================  ============  ============  ============
``core_clk`` latency                211.5-354.7   160.5-273.9   128.2-229.7
``core_clk`` spread                 143.2         113.3         101.4
``core_clk`` mean register arrival  264.6         201.2         166.0
``fabric_clk`` latency              77.6-95.3     58.9-72.1     48.1-58.9
``fabric_clk`` spread               17.7          13.3          10.8
``fabric_clk`` mean arrival         85.7          65.0          53.2
setup WNS (estimate)                +2.1          +156.6        +228.2
hold WNS (estimate)                 +18.3         +11.5         +3.9
==================================  ============  ============  ============

All times are in ps. The WNS rows are estimates for every path that starts
or ends at an SRAM, the single-cycle bank read among them: the kit gives
both SRAMs a single typical view (0.7 V, 25 C, a flat 218 ps clock to
output), which the flow and sign-off time at SS and FF with a 10% derate.
Port budgets count from the mean register arrival, so
a source register at the top that is clocked at that mean sees the full
budget. The ``core_clk`` tree misses the tile's own limits (30 ps of skew,
300 ps to the latest sink), so the tile is not signed off as a whole; these
views are of a base that the sign-off command signed off.

M7 keep-out and power feed
--------------------------

A third of the M7 tracks is kept free over the tile for the chip's
mirror-command and telemetry buses. The stripes are 3.2 um wide (50 tracks)
and stand every 9.6 um from x = 0, 25 of them, the last one cut to 3.15 um by
the east edge. They run the full die height. Neither the tile's signals nor
its supply use M7 inside a stripe, and the abstract leaves them open, so
your router can run north-south buses in them.

The tile's grid ends in M9 straps, which are the ``VDD`` and ``VSS`` pins of
the abstract, and it expects to be fed from the chip's bumps directly above
it. The bumps of each net stand on a 40 um pitch, both nets together on a
20 um lattice, and each is taken as a 16 um square pad.

=====  ========================================  =========================
net    bump columns, x (um)                       bump rows, y (um)
=====  ========================================  =========================
VDD    6.775 to 206.775, every 40 um (6)          14.24 to 134.24, every 40
                                                  um (4)
VSS    26.775 to 226.775, every 40 um (6)         34.24 to 154.24, every 40
                                                  um (4)
=====  ========================================  =========================

These are the positions of run ``pass-1`` in tile coordinates, written by the
power grid stage to ``build/malabo_ftr/bumps_VDD.loc`` and ``bumps_VSS.loc``.
Sign-off feeds the grid at three points 6 um apart on every M9 strap of the
net that lies under a pad. If your bumps stand elsewhere, the drop below
does not hold.

Power and drop
--------------

The figures come from the sign-off run of ``rel-11`` (the repaired RTL),
at TT, with the activity of the bench's sustained workload
frame (60,175 ns), and its static drop from the bumps' feed points. The
SRAMs have a typical view only, so their share is an estimate.

=========================  ==================
figure (run ``rel-11``)    value
=========================  ==================
total power                102.9 mW
SRAMs                      79.6 mW
combinational logic        13.9 mW
registers                  5.7 mW
clock network              3.7 mW
leakage                    2.0 mW
static drop, VDD           1.74% (12.2 mV)
static drop, VSS           1.97% (13.8 mV)
=========================  ==================

The tile's limit is 3% of static drop on each rail, measured from the feed
points at the bumps. Your drop from the supply to the bumps adds to the
tile's own, so the chip's share of the drop budget must leave the tile its
measured figure.

Scan and test
-------------

Scan is mux-D. ``scan_en`` selects the scan path and opens every clock gate,
and ``test_mode`` passes each reset pin straight to its domain. In shift mode
hold both resets high (inactive) and ``test_mode`` high.

======  ==============  ======  =========
chain   clock           length  inversion
======  ==============  ======  =========
0       ``core_clk``    946     true
1 to 6  ``core_clk``    947     inverted
7       ``fabric_clk``  105     inverted
======  ==============  ======  =========

Chain ``i`` enters at ``scan_in[i]`` and leaves at ``scan_out[i]``.

Every scan flop passes the inverted value on (``SDFH`` has only ``QN``), so a
chain of odd length returns the complement of what was shifted in. The
lengths are those of run ``pass-1``, and the chain order is in
``build/malabo_ftr/reports/scan_order.txt``. The four asynchronous reset
synchronizer flops are in no chain.

Revisions
---------

Two revisions are delivered: the base, and the ECO revision, which zeroes the
piston (0,0) and waffle (8,8) terms of the three layer spectra under
``CONTROL.ZERO_MODES``. The ECO revision is built on the routed base with
macros, power grid, pins and clock tree unchanged, the clock nets' wires
included, so the outline, pins, keep-outs and feed points above hold for
both. Only the two ``core_clk`` leaves that its three new flops join are
routed again. Its views are made with ``make views
VIEW_DB=build/malabo_ftr_eco`` (and ``VIEW_DESIGN`` if its top cell is
renamed), and its own timing models and insertion delays replace those
above. The views of run ``rel-12e``'s ECO revision (the repaired RTL with
the patch, view scripts of commit 6e82e88) read, rising edges, in ps:

==================================  ============  ============  ============
figure (run ``rel-12e``, ECO)       SS            TT            FF
==================================  ============  ============  ============
``core_clk`` latency                209.3-353.1   158.9-272.2   127.2-228.1
``core_clk`` spread                 143.8         113.3         100.9
``core_clk`` mean register arrival  262.4         199.4         164.4
``fabric_clk`` latency              76.4-93.3     57.9-70.9     47.3-58.0
``fabric_clk`` spread               17.0          13.0          10.7
``fabric_clk`` mean arrival         84.3          64.1          52.5
setup WNS (estimate)                +2.1          +157.1        +228.9
hold WNS (estimate)                 +15.8         +9.6          +2.3
==================================  ============  ============  ============

The revision's clock arrivals are within 2.2 ps of the base's, and earlier:
its signal wires are routed again beside the same clock wires, and the
clock nets' extracted capacitance is 0.9% lower. Balance the top against
the views of the revision that it instantiates.

You can tell the revisions apart by software. Write ``CONTROL`` with bit 1
set and bit 0 (``HOLD``) as you want it, then read it back. The base reads
bit 1 as 0 and ignores the write, and the ECO revision reads it as 1. Do this
while no frame runs and clear the bit again, since ``ZERO_MODES`` is latched
at frame start and the next frame would otherwise be zeroed.

Open items
----------

* The tile is not signed off as a whole. The sign-off runs of ``rel-12``
  and ``rel-12e`` give SIGNOFF PASS for the base and the ECO revision of
  the repaired RTL, but the tile's own ``check-clocks`` fails on the
  ``core_clk`` tree of both, as in every run.
* The ``core_clk`` tree misses its skew and latency limits, which moves every
  insertion delay above when it is rebuilt.
* Hold margins at FF are small: 3.9 ps in the base (run ``rel-11``) and
  2.3 ps in the ECO revision (run ``rel-12e``). The chip's flat
  timing has not been run; time the tile's paths flat at the top before
  relying on these margins.
* The flow does not repeat exactly from run to run: synthesis gives one of
  two netlists (Yosys's ``insbuf`` order), and the layout, the clock
  figures and the insertion delays above differ with it (runs ``rel-9``
  and ``rel-10``). The base's view figures here are rel-11's.
* The timing models cover the ``func`` mode only.
