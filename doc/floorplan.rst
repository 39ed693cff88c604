MALABO-FTR floorplan
====================

The tile is one flat block, ``malabo_ftr``, laid out as a rectangle of aspect
1.4:1, long east-west. The coefficient SRAMs form a row along the north edge,
the frame banks sit in two groups in the south-west and south-east corners,
and the lanes, crossbars, sequencer and register port fill the south centre.
Slopes enter on the west edge, layers leave on the east edge, and the AHB-Lite
port, clocks, resets and test pins are on the south edge. This document
derives the sizes from the measured synthesis, describes the placement of
macros, pins, keep-outs and the power grid, and tells you how to run the flow
through placement.

Core size
---------

The core is sized for a starting utilization of 52%, counted as the
standard-cell area after synthesis plus the macro area, over the core area.
The figures below come from synthesis in run ``rel-1`` (commit 4af9ad6,
``LANES`` = 2, SS corner).

===============================  ==============
quantity                         value
===============================  ==============
standard cells after synthesis   72,101
standard-cell area               8,329.0 um2
macro area (8 + 6 SRAMs)         11,235.8 um2
target core area (/ 0.52)        37,625 um2
nominal core (1.4:1)             229.51 x 163.94 um
core as built                    229.230 x 164.160 um
die (2.16 um margin)             233.550 x 168.480 um, 39,349 um2
starting utilization             51.99%
die aspect ratio                 1.386
===============================  ==============

The height is rounded to a pair of rows (0.54 um) and the width to a site
(0.054 um). The width is then chosen, within one strap period of the nominal
width, so that the east bank group has the same phase to the M9 straps as the
west group (see Power grid). The core came out 0.28 um narrower than nominal.
The die stays inside the outline goals of at most 39,600 um2 and an aspect
ratio of 1.38 to 1.42.

The architecture's first cut assumed 6,000 um2 of cells at four lanes and a
core of about 216 x 154 um. At two lanes the measured 8,270 um2 gives the core
above, and the first-cut arrangement holds with every strip wider than 20 um.

Macros
------

Every SRAM has all its pins on its west edge in M4, so the macros stand in
facing pairs: the west SRAM of a pair is mirrored (``MY``, pins east) and the
east one is ``R0`` (pins west), with a channel between them. Pairs stand back
to back, where no pins are. The flow finds the SRAMs by master name and places
them with ``place_macro``, so that the positions lie on the manufacturing grid
and the macros are fixed before the rows are cut.

======================  ====================================================
group                   arrangement
======================  ====================================================
coefficient row         six ``fakeram_256x128`` in three pairs with 20.0 um
                        channels, 160.32 um long, centred in x, top aligned
                        to the core's top row; channels open south
west bank group         four ``fakeram7_256x32`` in two pairs with 11.64 um
                        channels, 28.36 x 93.84 um, the pairs stacked 51.84 um
                        apart, flush with the core's south and west edges;
                        channels open north and, for the lower pair, onto the
                        9.84 um gap between the pairs
east bank group         as the west group, flush with the south and east edges
======================  ====================================================

Each bank group stacks its two pairs in its corner. Side by side, each group's
inner channel had a bank between it and the centre band, and the channel's
nets crossed that bank on M6, the only horizontal layer over an SRAM. That
bank carried 2,285 of the 5,962 overflow of run pass-1. Stacked, every channel
has one bank on its inner side, and its nets cross it over twice the height.
The pair pitch is a whole number of row pairs and of M4 tracks (2.16 um),
because ``place_macro`` snaps each macro to its pin grid, so both pairs stand
on row boundaries of the same orientation. ``place_macro`` snaps each macro to its pin grid, which
moves the east group off the core's east edge, so the flow measures the
overshoot and places the group again.

The groups reach above the coefficient row's bottom edge, so the core has
a gap of 6.09 um between each group and the row. After the 2.16 um halos, its
rows would be 1.77 um wide, too narrow for a supply stack (PDN-0179), so the
flow removes every row narrower than 3 um.

The strips of standard cells between the groups are:

====================================  ===========
strip                                 width
====================================  ===========
west of the coefficient row (ingest)  34.45 um
east of the coefficient row (egress)  34.46 um
over each bank group                  70.32 um
centre band under the coefficient row 79.92 um
centre between the bank groups        172.51 um
====================================  ===========

Each is above the 20 um minimum. The passage between each bank group and the
coefficient row is 6.09 um wide and holds no rows, so the ingest and egress
strips join the centre band by wire only. Rows are cut 2.16 um around every macro, and
every row, however short, gets a tap cell at each end, so that the channel rows
between the bank pairs are tapped too.

Free area for the ECO
~~~~~~~~~~~~~~~~~~~~~

The write crossbar's last stage sits at the mouths of the bank channels. Two
bands over each bank group's width are held at 50% density during global
placement: one 8.1 um tall above the upper pair, over its channel mouth, and
the rows between the two pairs, onto which the lower pair's channel opens.
Together they leave room for about 120 gates and three flops beside the
write data of every bank. The partial blockages are removed before
legalization, because the legalizer would otherwise treat the taps under them
as outside the rows.

The ECO's edit settles each new cell at the centre of the pins of its nets
of at most eight pins (``eco_settle_pins``) before legalization, so that
the gates land beside the write data that they gate and its drivers, in
the centre band where those drivers stand, and not only in the two bands.
Nets of more pins are left out of that centre: the new enable's net, with
96 loads, had drawn every gate of the first edit to one spot about 144 um
west of its data (run eco-7, on close-4's base). With the change (commit
dbb7e15) the edit on close-4's base sized 2 drivers for slew before the
route, against 31, and marked 1,373 nets for the route, against 662,
because the gates now sit inside the denser centre band; that edit's route
has not been run.

Keep-outs
---------

A third of the M7 tracks is kept free for the chip's buses that cross the
tile. M7 routing blockages 3.2 um wide (50 tracks of 0.064 um) stand every
9.6 um (150 tracks) across the die, from its south edge to its north edge. The
last stripe is cut by the die's east edge, so 34.2% of the die width is
blocked. No signal and no supply shape of the tile uses M7 inside a stripe.

Power grid
----------

The grid is fed at the chip's bumps over the tile. Each net has bumps on a
40 um pitch, and the bumps of both nets together form a 20 um lattice of 12
columns and 8 rows centred on the die, with VDD where the column and row
numbers are both even and VSS where both are odd. Each bump is a 16 um square
pad.

=====  =====================================  ==================================
net    columns, x (um)                        rows, y (um)
=====  =====================================  ==================================
VDD    6.694 to 206.694, every 40 um          13.970, 53.970, 93.970, 133.970
VSS    26.694 to 226.694, every 40 um         33.970, 73.970, 113.970, 153.970
=====  =====================================  ==================================

Centred this way, every point of the die lies within 26.7 um of a bump column
of each net. An array that starts at the die's origin leaves the east edge
33.4 um from the last VSS column, beside the east bank group and the egress
rows, and puts half of the first row and column of pads off the die. The
outer columns' pads overhang the west and east edges by 1.3 um. The bumps
belong to the chip, and the feed points lie only on the tile's own straps.

======  ==========  ============================================================
layer   direction   shapes
======  ==========  ============================================================
M1, M2  horizontal  rails on every row boundary, 0.018 um
M8      horizontal  straps 1.76 um wide every 5.94 um for each net, VDD
                    centred 1.62 um above the core's bottom edge and VSS
                    2.97 um above VDD, across the whole core width, SRAMs
                    included
M9      vertical    one VDD and VSS pair in each 9.6 um period between the
                    M7 keep-outs, 1.8 um wide and 1.0 um apart, with left
                    edges at 4.1 um (VDD) and 6.9 um (VSS)
======  ==========  ============================================================

Via stacks join the M9 straps to the M2 rails of their net and to the SRAMs'
M4 supply pins, with a cut pitch of 0.114 um. The stacks stay inside the gaps
between the keep-outs, so no supply shape reaches M7 inside a stripe. Each
stack is at most two cuts wide, whatever the width of its strap, so each rail
has one stack of each net every 9.6 um.

The stacks are what the signal router must pass, on every layer from M3 to
M7. Three pairs a period (0.3, 0.9 and 0.3 um wide) put six stack columns in
each period. On the route of run rel-3, 3,946 of the 12,310 markers left after
four rounds were against VDD or VSS, most of them shorts on M3 and spacing on
M3 and M6 beside a stack. One pair a period cuts the stacks to a third. On the
power grid stage of commit 599ab80, in a window of 100 x 50 um across the
centre of the logic, supply shapes cover 0.3% of M3 (1.0% with three pairs),
0.6% of M5 (1.9%) and 0.5% of M7 (1.5%), and the VDD rails carry 9,340 V2 cuts
(28,392). Every rail of both nets still has a stack.

A stack carries only its rail segment's current. At about 1.2 uA per um of row
and 28 ohm per um for M1 and M2 together, a 9.6 um segment fed at both ends
drops about 0.4 mV at its middle, and a row end 8 um beyond its last stack
about 1 mV. A clock gate at a row end, which draws up to about 35 uA, adds
several millivolts there. Every bank and every channel row between two banks
lies under one pair, which is why the bank channels are 11.64 um and why both
bank groups need the same phase to the strap period. Straps of 1 um or more
must stand 1.0 um apart on M9, and at 1.8 um a strap stays under 1.805 um,
from which a via to M9 needs two cuts.

The M8 straps spread the current sideways between the bump columns and over
the SRAMs, whose pins otherwise feed a single M9 strap of each net. pdngen
builds no stack under an M8 strap of its own grid, so the flow draws the M8
straps after the stacks. Each strap joins every stack of its own net that it
crosses and leaves a hole 0.13 um larger than each stack of the other net, so
no rail or SRAM pin loses its stack. The deck wants 60 to 120 nm of space
beside M8 edges of 60 to 500 nm, the size of a stack's landing, and holes
only 0.05 um larger failed M8.S.4 and M8.S.5 at sign-off of run rel-3. At
1.76 um a strap stays under the 2 um maximum width of M8 and under 1.805 um,
and the 1.21 um between straps meets the 1 um spacing beside edges 1 um long
or more.

A strap's edges must also keep clear of the landings that they pass. The
deck wants every M8 edge at least 40 nm long (M8.L.1) and 40 nm between
edges of 80 nm or more (M8.S.1). Where a hole crossed a strap's edge and
ended a few nanometres inside it, or a landing of the strap's own net stood
a few nanometres outside it, those rules failed: 126 and 56 markers in the
sign-off windows of run rel-4, whose 5.6 um strap pitch is no multiple of
the 0.54 um row pair, so its edges drifted across the landings from strap to
strap. Over the logic the VSS landings are centred on the multiples of
0.54 um and the VDD landings 0.27 um higher. A pitch of eleven row pairs
puts every strap at the same phase to them, and with the VSS straps half a
period above the VDD straps both nets meet the other's landings alike: each
bottom edge stands 0.2 um and each top edge 0.34 um above such a landing's
centre, and no hole or landing comes within 50 nm of an edge. Over the SRAMs
the landings follow the macros' pins at any phase, so the power grid stage
also carries a hole that would leave a step under 50 nm on through the edge,
and joins an own-net landing less than 0.13 um outside an edge, or jutting
out of it by less than 50 nm, to the strap by a rectangle of the landing's
width. On the grid stage of rel-4's placement, the kit's M8 rules run over
all of the M8 shapes gave 510 M8.L.1, 240 M8.S.1 and 535 M8.S.6 markers with
the old straps and none of them with these; M8.W.2 (the 40 nm landings
themselves) and M8.S.8 (landings within 1 um of a long strap edge), which
stock blocks also break, remain.

The power grid stage writes the feed points in two forms: one square source a
bump for the flow's drop estimate (``build/malabo_ftr/bumps_VDD.loc`` and
``bumps_VSS.loc``), and three points 6 um apart on every M9 strap of the net
that lies wholly under a pad, for sign-off
(``build/malabo_ftr/power_sources.toml``, which ``[power]`` in
``signoff/malabo_ftr.toml`` repeats). The floorplan check fails when the two
disagree, so after a change of die size or straps you must copy the new list
into the configuration.

The drop is estimated at placement at TT, with each ``fakeram7_256x32`` at
2 mW, each ``fakeram_256x128`` at 4 mW, and the logic at an activity of 0.1.
The platform gives M8 and M9 no resistance, so the estimate sets them to the
extraction rules' 8.4 and 8.9 ohm per um of minimum-width wire, which the
analysis takes as 0.34 and 0.36 ohm a square. Sign-off takes about 0.4 ohm a
square, so keep at least 15% of margin under the specification's 3% in the
estimate.

The figures below come from runs ``grid-1`` (the earlier grid) and
``grid-2`` (this grid) in ``runs/``, both on the same placement at commit
8efa93f. They rest on the fixed SRAM budget and on ideal clocks, so they are
estimates.

=====  ===============  ===============  ========================================
rail   earlier grid     this grid        worst node with this grid
=====  ===============  ===============  ========================================
VDD    56.9 mV (8.13%)  11.8 mV (1.69%)  coefficient staging clock gate
VSS    60.0 mV (8.57%)  14.1 mV (2.01%)  lane 0 clock gate
=====  ===============  ===============  ========================================

The worst SRAM node is now 5.2 mV and the average drop 0.7 mV on each rail.
The worst nodes left are clock gates at row ends in the coefficient channels.
Before the clock tree is built, each of them carries the switching power of
its whole gated clock net at one point, so the estimate after the tree will
be lower there.

Pins
----

Pins lie on the die edge, on M4 on the west and east edges and on M5 on the
south edge, each 0.192 um long. The order on the two stream edges is part of
the hand-off, because the front end and the projection block abut them.

==========  ==========  =======  ===============================================
edge        layer       pitch    order
==========  ==========  =======  ===============================================
west        M4          0.384    from 2 um below the core's top, southward:
                                 ``s_slope_tvalid``, ``tready``, ``tuser``,
                                 ``tlast``, then ``s_slope_tdata[0]`` to ``[255]``
east        M4          0.384    the same order for ``m_layer_*``
south       M5          0.576    west to east: ``hsel``, ``haddr[0:15]``,
                                 ``htrans``, ``hwrite``, ``hsize``,
                                 ``hwdata[0:31]``, ``hready``, ``hreadyout``,
                                 ``hresp``, ``hrdata[0:31]``, ``fabric_clk``,
                                 ``fabric_rst_n``, ``core_rst_n``, ``core_clk``,
                                 then ``scan_en``, ``test_mode``,
                                 ``scan_in[0:7]``, ``scan_out[0:7]``
==========  ==========  =======  ===============================================

``core_clk`` is the pin nearest the middle of the south edge, under the
lanes. The lower slope data pins stand beside the west bank group's upper
pair, and the lower layer data pins beside the east group's, so their nets
leave the edge on M3 and M5 and cross the groups' outer banks on M6. The
placed coordinates of every pin are in ``build/malabo_ftr/reports/pin_order.txt``.

Running the flow
----------------

Each stage is one Tcl script under ``flow/`` that reads the previous stage's
database and writes its own, so make restarts from the stage whose script or
input changed. Settings are in ``flow/config.tcl``, grouped by stage. Runs use
8 threads (``THREADS``), so that they repeat exactly.

========================  ========================================================
command                   result
========================  ========================================================
``make synth``            ``build/malabo_ftr/1_synth.v``
``make floorplan``        floorplan, macros, taps, pins and power grid
                          (``2_floorplan.odb`` to ``5_grid.odb``)
``make place``            global placement, repair, detailed placement
                          (``6_global_place.odb`` to ``8_place.odb``), the
                          placed timing report and the drop estimate
``make check-floorplan``  holds ``8_place.odb`` to the floorplan and scan targets
``make early``            ``signoff run --early`` on ``8_place.odb``
``make scan``             scan flops and chains (``9_scan.odb``) and the chain
                          report
``make check-scan``       holds ``9_scan.odb`` to the same targets, chains included
``make cts``              clock tree with setup and hold repair (``10_cts.odb``)
``make check-clocks``     holds the clock trees of ``final.odb`` to the clock
                          limits at SS and FF (see Clock tree)
``make global-route``     global route and its timing (``11_global_route.odb``)
``make congestion``       the routing demand picture of the global route
========================  ========================================================

``make place`` fails on an endpoint without a constraint, a constraint that
matches nothing, a macro or cell that is not legal, and a supply pin or strap
that is not connected. ``make check-floorplan-fault`` turns one bank to R180 in
a copy of the placed database and shows that the check catches it.

Synthesis maps at the SS corner with LVT, RVT and SLVT cells, LVT first so that
flops are LVT, with Yosys's own carry-lookahead adders and Booth multipliers
and no adder map. ``DFFHQx4`` is not used, so every flop maps to ``DFFHQN``,
whose scan twin is ``SDFH``. The lanes, crossbars, coefficient store, ingest,
egress, sequencer and register block stay modules through synthesis, so that
their cells carry the unit's name.

Placement and timing
--------------------

The placed design is timed at SS (0.63 V, 100 C) with parasitics estimated
from placement, ideal clocks, the functional SDC with its 5% derates, 10% on
the SRAMs, and the specification's uncertainties. These figures are from run
``place-7`` at commit 1b5c068. They rest on the SRAMs' typical-only view, so
they are estimates.

==========================  ================================
figure                      value
==========================  ================================
cells placed                73,801 (8,622.2 um2)
SLVT share                  27.4% (at most 32%)
setup WNS, TNS              -35.9 ps, -298.4 ps
hold (ideal clocks)         +7.4 ps
drop estimate               VDD 6.84%, VSS 8.60%
flow time to the estimate   8 min 22 s on 8 threads
==========================  ================================

The worst paths run from the sequencer's write-back state through a lane's
result mux to the write crossbar's registers beside the banks (-35.9 ps). The
bank read path, from an SRAM's clock through the read crossbar to a lane's
operand store, follows at -7.7 ps, with 239.8 ps of SRAM clock to output.

Global placement is timing-driven. The placer reweights the nets of the
worst paths twice, keeping the resizer's changes, which takes about 7.5
minutes at this size. Placed for wire length alone, the read crossbar came to
rest beside the west bank group, so the east banks' read data crossed the die
to it and the result crossed back to lane 0, and the first global route
overflowed by 904. With timing-driven placement the crossbar sits between the
lanes, the total wire length falls by 16% and the first global route has no
overflow (run ``place-8``). The first global route also takes the worst 5% of
nets first and assigns them layers by resistance, which keeps the bank read
nets off M2 and M3 and took that route's setup from -219.5 ps to -21.0 ps.

The drop estimate is over the specification's 3%. Its worst nodes are the
SRAMs, where the analysis puts each macro's current into one node. The worst
standard cells read 4.6% on VDD (a clock gate in a coefficient channel) and
6.1% on VSS (a row end at the east edge above the east bank group), so the
grid itself must also be made stronger. The record of run ``place-5`` says what
remains to be done.

Scan
----

The scan stage swaps every ``DFFHQNx*`` flop for the ``SDFHx*`` of the same
drive and flavor and connects its ``SE`` pin to ``scan_en``. The four flops of
the reset synchronizers that assert asynchronously have no scan twin and stay
out of the chains. The clock of each flop is found by following its clock pin
back through buffers and clock gates to a port.

The chains are stitched by location. The ``core_clk`` flops are sorted west to
east and cut into seven strips of equal count (chains 0 to 6). In each strip
the chain runs north through the west half and back south through the east
half, row band by row band, so that it starts and ends near its pins on the
south edge. Chain 7 takes the ``fabric_clk`` flops in the same way. Should a
chain end on a synchronizer's first stage (``stage1_q``), that flop is moved
to the first place before the end that is not one. Each ``scan_out`` is driven
from its chain's last flop through the port buffer that held it low.

Because ``SDFH`` has only ``QN``, every flop inverts. A chain of odd length
returns the complement of what was shifted in, and the chain report gives this
as its inversion. The report and the order of every chain are written to
``build/malabo_ftr/reports/scan_chains.txt`` and ``scan_order.txt``. The
figures below are from run ``route-2``.

======  ==============  ======  =========
chain   clock           length  inversion
======  ==============  ======  =========
0       ``core_clk``    946     true
1 to 6  ``core_clk``    947     inverted
7       ``fabric_clk``  105     inverted
======  ==============  ======  =========

The floorplan check counts chains once the database has scan flops, so
``make check-scan`` runs it on ``9_scan.odb``. It traces each chain from
``scan_in`` through ``SI`` and ``QN``, passing any buffer on the way, and fails
if the core chains differ by more than 5%, if a chain holds a flop of the other
clock, if a ``scan_out`` is not driven by its chain's last flop or is driven by
a synchronizer's first stage, or if the chain report does not match the
netlist. ``make check-scan-fault`` drives ``scan_out[7]`` from a synchronizer's
first stage in a copy and shows that the check catches it. On ``8_place.odb``
the chains are still reported as pending.

Clock tree
----------

Each clock gets one tree from its pin on the south edge. The clock gates are
placed beside their registers, each gated branch hangs from the ungated tree
through a buffer sized to bring it to the register mean, and every SRAM gets a
buffer of its own beside its clock pin. The section Clock tree budget, at the
end of this document, derives the limits on skew, SRAM offset and insertion
delay from the bank read path, the port registers' window and the chip's
latency, and gives the steps of the tree stage and its results. The tree of
run ``route-2`` and earlier, built by the tree builder's own level balancing,
is described in the run records.

Checking the tree
~~~~~~~~~~~~~~~~~

``make check-clocks`` measures the trees of ``build/malabo_ftr/final.odb``, or
of the database that you name in ``CLOCK_ODB``, in two OpenROAD sessions, one
at SS and one at FF. With both corners loaded, a propagated latency can take
its clock from one corner and its delays from the other. Parasitics are
estimated from placement unless you name a SPEF in ``CLOCK_SPEF``. For each
clock the check reads the rising-edge arrival at every register's clock pin
and at every SRAM's clock pin, late at SS and early at FF, under the
functional constraints and their derates. The register mean counts the
registers only. The logs go to ``build/malabo_ftr/logs/check_clocks_SS.log``
and ``check_clocks_FF.log``.

The check prints a PASS or FAIL line for each limit and each SRAM, and ends
with a non-zero status on any FAIL. It also fails on a missing clock, a clock
without registers, an arrival that cannot be read, a clock pin without a
clock, fewer than 14 SRAM clock pins, or a clock net without parasitics,
which would otherwise time as a bare pin load.

The port registers are the flops whose ``D`` pin is reached from an input of
the slope stream, the layer stream or the AHB-Lite port, or whose output
reaches an output of them, through any combinational logic; macros, clock
gates and latches end the search. That is the set that the sign-off's clocks
check holds to its port window: 814 ``core_clk`` registers in the repaired
RTL, the count that sign-off gives. The check reports their offset from the
register mean and names the earliest and the latest, and fails only when
one is on the other clock or none is found, because the sign-off's clocks
check judges that offset. The tree stage reports the same registers'
spread on the placement estimate in its log (``Port registers``).

``make check-clocks-fault`` moves the clock pin of bank 4 (``g_bank[4]``) onto
the net below the first buffer of its tree, in a copy of the database, and
requires the check to report that bank before the register mean. On the
clock-tree database of run ``route-2`` the check put it 240.7 ps early.

The figures below come from the check on the clock-tree database of run
``route-2``, with parasitics estimated from placement, so they are estimates.
Its latency and spread agree with the table above. Each corner took about
22 s on 4 threads, and the fault target 31 s.

=====================================  =========  ===================  ===================
figure                                 limit      SS                   FF
=====================================  =========  ===================  ===================
``core_clk`` register mean (6,630)                425.6 ps             208.8 ps
``core_clk`` latest register or SRAM   300 ps     505.2 ps, fails      270.1 ps
``core_clk`` register skew             30 ps      124.8 ps, fails      90.2 ps, fails
banks from the register mean           30 ps      +2.9 to +30.2 ps,    +6.4 to +23.1 ps
                                                  ``g_bank[1]`` fails
coefficient SRAMs from the mean        30 ps      +40.8 to +79.6 ps,   +29.2 to +59.4 ps,
                                                  all six fail         SRAMs 2 to 5 fail
``core_clk`` port registers (776)      sign-off   -2.7 to +18.1 ps     -0.9 to +8.6 ps
``fabric_clk`` register mean (107)                102.6 ps             48.3 ps
``fabric_clk`` latest register         750 ps     104.2 ps             49.6 ps
``fabric_clk`` register skew           75 ps      3.1 ps               2.5 ps
``fabric_clk`` port registers (34)     sign-off   -1.5 to +0.4 ps      -1.2 to +0.2 ps
=====================================  =========  ===================  ===================

``core_clk`` misses its limits for two reasons. The port reaches the ungated
register tree through three delay buffers of its own, and the registers behind
the clock gates still come first. The operand stores that capture the bank
reads are clocked at about 372 ps, the earliest on the tree, while the latest
registers are clocked at 497 ps. The SRAMs hang on the ungated tree, and the
``BUFx8`` beside each of the latest coefficient SRAMs takes over 100 ps to
drive its 25 fF clock pin. The worst bank read is therefore launched 84 ps after its
operand store is clocked, and that path met only after repair, with 0.3 ps to
spare. ``fabric_clk`` meets every limit.

On ``final.odb`` of run pass-1, with parasitics estimated from placement,
``core_clk`` fails again: register skew 121.6 ps at SS and 82.7 ps at FF,
latest sink 549.8 ps at SS, and every coefficient SRAM and banks 0 and 1 over
30 ps after the register mean at SS (up to 105.2 ps). ``fabric_clk`` passes.

Wire demand across cut lines
----------------------------

The floorplan must give every flow of wires a path with tracks to carry it.
``make cut-demand`` counts that demand on a placed database
(``build/malabo_ftr/8_place.odb``, or the one that you name in ``CUT_ODB``)
and writes ``reports/cut_demand.rst`` beside it. The tables below are copied
from that file, which ``scripts/cut_demand.tcl`` generates.

The script puts every cell in a group: each SRAM by its macro, each module by
its instance name, the ports by die edge, and the rest of the top (the bank
addressing and the AHB-Lite glue, which synthesis flattens) as top-level
logic. The register group holds ``u_register_block`` with the bridge, the
AHB slave and the reset synchronizers. Buffers and inverters in the top are
looked through, so a net split by repair counts once. The ideal clock nets
are left out, and a placed database has no scan chains yet.

A cut line is a region and its openings. A net with pins inside and outside
the region must cross an opening at least once, so the count is a lower
bound. The regions are each coefficient channel up to the die's top, each
bank channel between its pins, each bank group's outline, the half of the
die above the coefficient row's bottom edge and below the bank tops (the
centre band's north and south edges), and the west half of the die. A span
is a line over an SRAM or across the band. It counts the nets whose pins all
lie within the line's height and on both sides of it, because their shortest
routes cross it. Spans stand over every coefficient SRAM, over the bank of
each pair nearer the centre, and across the band at the quarter points of
the core. The tracks across an opening are its length over the pitch of every signal layer
(M2 to M7) that crosses it, taken from the technology LEF. The M7 stripes
are taken out, and so are M1 to M4 over the SRAMs, as their LEF obstructions
give. The routing layer adjustment of 0.25 is then taken off the total. A
pin of an SRAM is taken at the macro's edge and a cell at its centre.

The script stops with a non-zero status on a database that it cannot read,
SRAM counts other than 8 and 6, an unplaced SRAM, a group without a cell, a
cell of a module that has no group (a third lane, for example), M7
keep-outs in the database that differ from ``stripe_period`` and
``keep_out_width``, a missing layer or pitch, a net with loads and no
driver, and a cut without tracks. ``make cut-demand-fault`` renames the
cells of lane 1 in a copy of the placed database and requires the count to
stop on the missing group.

Groups and flows
~~~~~~~~~~~~~~~~

The cell counts and areas below are those of the placed database of run
``pass-1``. A net that one group drives into several counts once for each
group that it reaches. Run ``floor-3`` has the same flows, since it was
placed from the same netlist.

=====================  =====  ==========
group                  cells  area (um2)
=====================  =====  ==========
g_lane[0].u_lane       28178      3175.5
g_lane[1].u_lane       28258      3182.8
u_bank_read_crossbar    2152       223.9
u_bank_write_crossbar   4687       524.9
u_coefficient_store     4451       633.9
u_slope_ingest          1215       222.6
u_layer_egress          1372       225.8
u_sequencer             1521       193.8
u_register_block         801       115.5
=====================  =====  ==========

=====================  =====================  ====
from                   to                     nets
=====================  =====================  ====
u_coefficient_store    g_lane[0].u_lane        768
u_coefficient_store    g_lane[1].u_lane        768
west ports             u_slope_ingest          259
u_layer_egress         east ports              259
g_lane[0].u_lane       u_bank_write_crossbar   256
g_lane[1].u_lane       u_bank_write_crossbar   256
u_bank_read_crossbar   g_lane[0].u_lane        256
u_bank_read_crossbar   g_lane[1].u_lane        256
u_slope_ingest         g_lane[0].u_lane        256
u_slope_ingest         g_lane[1].u_lane        256
u_bank_write_crossbar  u_layer_egress          256
u_coefficient_store    each coefficient SRAM   138
each coefficient SRAM  u_coefficient_store     128
u_register_block       top-level logic         126
top-level logic        u_register_block         92
south ports            top-level logic          58
u_register_block       u_coefficient_store      47
top-level logic        south ports              34
u_bank_write_crossbar  each bank                34
u_coefficient_store    u_register_block         33
each bank              u_bank_read_crossbar     32
u_sequencer            u_bank_write_crossbar    27
u_sequencer            g_lane[0].u_lane         22
u_sequencer            g_lane[1].u_lane         22
u_register_block       u_sequencer              22
=====================  =====================  ====

The address of each bank (8 nets) comes from the top-level logic, so it is
under the table's floor of 20 nets.

Cut lines
~~~~~~~~~

In the tables below, *cells* counts the standard cells inside the region
(none is given for a span),
*nets* the nets that must cross it, the layer columns the tracks before the
adjustment, *usable* the tracks after it, and *use* nets over usable tracks.
*Pins* counts the connected signal pins of a channel's two SRAMs, and
*width* is the opening that would carry one wire for each of them. Run
``pass-1``:

======================================================  ============  =====  ====  ====  ====  ====  ====  ====  ====  ======  ====  ====  ==========
cut                                                     opening (um)  cells  nets    M2    M3    M4    M5    M6    M7  usable   use  pins  width (um)
======================================================  ============  =====  ====  ====  ====  ====  ====  ====  ====  ======  ====  ====  ==========
coefficient channel, coefficient 0 and 1, mouth                20.00   3275  1675         555         416         211     887  189%   532        12.0
coefficient channel, coefficient 2 and 3, mouth                20.00   3677  1534         555         416         200     878  175%   532        12.1
coefficient channel, coefficient 4 and 5, mouth                20.00   4819  1079         555         416         211     887  122%   532        12.0
bank channel, bank 0 and 1, north end                          11.64    354   292         323         242         100     499   59%   148         3.5
bank channel, bank 2 and 3, north end                          11.64   1158   481         323         242         100     499   96%   148         3.5
bank channel, bank 4 and 5, north end                          11.64    762   572         323         242         100     499  115%   148         3.5
bank channel, bank 6 and 7, north end                          11.64    172   216         323         242         100     499   43%   148         3.5
west bank group (banks 0, 1, 2, 3), top and inner side         98.72   1512   690     0   646     0  1181   656   600    2312   30%
east bank group (banks 4, 5, 6, 7), top and inner side         98.72    934   691     0   646     0  1181   656   600    2312   30%
centre band, north edge                                       229.23  28772  2313        3579        4775        2400    8066   29%
centre band, south edge                                       229.23  17088  2666        4508        4775        2400    8762   30%
centre line, west half to east half                           164.16  37557  3196  4560        3420        2565          7909   40%
span over coefficient 0                                        84.00          385     0           0        1312           984   39%
span over coefficient 1                                        84.00          607     0           0        1312           984   62%
span over coefficient 2                                        84.00          607     0           0        1312           984   62%
span over coefficient 3                                        84.00          465     0           0        1312           984   47%
span over coefficient 4                                        84.00          465     0           0        1312           984   47%
span over coefficient 5                                        84.00          355     0           0        1312           984   36%
span over bank 1                                               42.00          188     0           0         656           492   38%
span over bank 3                                               42.00          410     0           0         656           492   83%
span over bank 4                                               42.00          412     0           0         656           492   84%
span over bank 6                                               42.00          170     0           0         656           492   35%
span across the centre band at x = 59.5 um                     37.92         1036  1053         790         592          1826   57%
span across the centre band at x = 116.8 um                    37.92          962  1053         790         592          1826   53%
span across the centre band at x = 174.1 um                    37.92         1064  1053         790         592          1826   58%
======================================================  ============  =====  ====  ====  ====  ====  ====  ====  ====  ======  ====  ====  ==========

Run ``floor-3``, whose east bank group lies 1.08 um beyond the core's east
edge:

======================================================  ============  =====  ====  ====  ====  ====  ====  ====  ====  ======  ====  ====  ==========
cut                                                     opening (um)  cells  nets    M2    M3    M4    M5    M6    M7  usable   use  pins  width (um)
======================================================  ============  =====  ====  ====  ====  ====  ====  ====  ====  ======  ====  ====  ==========
coefficient channel, coefficient 0 and 1, mouth                20.00   3485  1651         555         416         212     887  186%   532        12.0
coefficient channel, coefficient 2 and 3, mouth                20.00   3616  1634         555         416         200     878  186%   532        12.1
coefficient channel, coefficient 4 and 5, mouth                20.00   4863   946         555         416         212     887  107%   532        12.0
bank channel, bank 0 and 1, north end                          17.40   1284   352         483         362         186     773   46%   148         3.3
bank channel, bank 4 and 5, north end                          17.40    834   537         483         362         172     763   70%   148         3.4
bank channel, bank 2 and 3, north and south ends               34.80   1733   522         966         724         372    1547   34%   148         3.3
bank channel, bank 6 and 7, north and south ends               34.80   2165   606         966         724         344    1526   40%   148         3.4
west bank group (banks 0, 1, 2, 3), top and inner side        126.38   3433   816   229   483   172   710  1441   366    2551   32%
east bank group (banks 4, 5, 6, 7), top and inner side        126.38   3591  1102   229   483   172   710  1441   353    2541   43%
centre band, north edge                                       230.31  25547  2287        2678        4798        2400    7407   31%
centre band, south edge                                       230.31  23848  3222        5467        4798        2400    9499   34%
centre line, west half to east half                           163.62  36872  3741  4545        3408        2556          7882   47%
span over coefficient 0                                        84.00          316     0           0        1312           984   32%
span over coefficient 1                                        84.00          599     0           0        1312           984   61%
span over coefficient 2                                        84.00          599     0           0        1312           984   61%
span over coefficient 3                                        84.00          420     0           0        1312           984   43%
span over coefficient 4                                        84.00          420     0           0        1312           984   43%
span over coefficient 5                                        84.00          345     0           0        1312           984   35%
span over bank 1                                               42.00          177     0           0         656           492   36%
span over bank 4                                               42.00          261     0           0         656           492   53%
span over bank 3                                               42.00          215     0           0         656           492   44%
span over bank 6                                               42.00          137     0           0         656           492   28%
span across the centre band at x = 59.7 um                     37.39          473  1038         779         584          1801   26%
span across the centre band at x = 117.3 um                    37.39         1169  1038         779         584          1801   65%
span across the centre band at x = 174.9 um                    37.39          964  1038         779         584          1801   54%
======================================================  ============  =====  ====  ====  ====  ====  ====  ====  ====  ======  ====  ====  ==========

Reading the tables
~~~~~~~~~~~~~~~~~~

The coefficient channel mouths carry the most wires against their tracks.
The mouths of SRAMs 0 and 1 and of SRAMs 2 and 3 need 175% to 189% of their
usable tracks in both runs, and that of SRAMs 4 and 5 107% to 122%, while no
bank channel goes over 115%. Each mouth is crossed by 946 to 1,675 nets, up
to three times the 532 pins of its SRAMs, because 3,300 to 4,900 cells are
placed in each channel. In run ``pass-1`` these are 1,959 cells of lane 1 in
the channel of SRAMs 0 and 1, 3,507 of the coefficient store in that of
SRAMs 2 and 3, and 4,815 of lane 0 in that of SRAMs 4 and 5. With the
store's cells in the middle channel, its 136 nets to each of SRAMs 0, 4 and
5 cross the middle mouth as well as their own. The centre band's edges use
29% to 34% of their tracks, so the band does not lack vertical tracks. Its
overflow, which the global route finds mostly horizontal, comes from wires
that run sideways to the mouths and the bank channel openings, which the
spans measure.

The spans over banks 3 and 4, which stand beside the inner bank channels,
need 83% and 84% of their M6 tracks in run ``pass-1`` for the nets that stay
within the bank height alone. The record of run ``floor-3`` places 2,285 of
the overflow of run ``pass-1`` in the squares at x = 40 to 60 um, over bank 3
and the channel beside it. In run ``floor-3`` the same spans need 44% and
53%. Over the coefficient row the spans need 32% to 62% in the two runs, most
over SRAMs 1 and 2, which the coefficient store's write data and address
cross from the middle channel to SRAMs 0 and 1. Across the band they need
53% to 58% in run ``pass-1`` and 26% to 65% in run ``floor-3``, mostly for
the slope ingest's and the coefficient store's nets to the lanes. Each span
is a lower bound, since the nets that also leave the line's height cross it
too and are not counted.

The lanes carry the most wires. Each receives 768 coefficient nets from the
coefficient store (24 coefficients of 32 bits), and 256 nets each from the
read crossbar and the slope ingest, and it drives 256 into the write
crossbar. Each lane is 3,180 um2 of cells, about 5,300 um2 at the placement
density of 0.60. In run ``pass-1`` lane 1 was placed in the west half
(24,559 of its 28,258 cells) and lane 0 in the east, so each lane reaches the
mouths on the other side sideways, and 310 coefficient nets of each lane
cross the centre line. Because each lane reads all six coefficient SRAMs, it
needs contiguous area under the whole coefficient row, which spans about
127 um from the first mouth to the last. At that width a lane takes about
42 um of height, more than the band's 33.6 um of rows in run ``pass-1``
(37.92 um less the two halos). The two lanes therefore need the band and the
region between the bank groups together, as two east-west strips one above
the other, and the southern lane's coefficient nets then cross the northern
lane on vertical layers. This arrangement has not been placed. The
coefficient channels must hold only the mouth registers, and the coefficient
store's write path must stay out of them. The crossbars (224 and 525 um2)
belong at the bank channel openings, between the banks and the lanes.

For their own pins, a coefficient channel must be 12.0 um wide (532 pins at
44 usable tracks per um of opening), and a bank channel 3.3 to 3.5 um (148
pins). The 20 um coefficient channels are therefore wide enough only while
no further logic is placed in them. The bank channels (11.64 um in run
``pass-1``, 17.4 um in run ``floor-3``) are set by the power grid, not by
their wires. Stacking the bank pairs (run ``floor-3``) brings every bank
channel to 70% or less, but leaves the coefficient mouths as they were.

In run ``floor-3`` the upper bank pairs stand beside the southern stream
pins, whose data pins end at y = 64.3 um in that run's pin order report,
below the pairs' tops at 94.4 um. The 96 slope nets to the ingest cells
placed in the west group's upper channel, and 152 layer nets from egress
cells in the east group, cross the groups' outlines there. The count gives
no tracks for the outer sides of the groups.

Note that the region counts leave out the exits over the SRAMs. A channel's
nets can also leave sideways over its SRAMs on M6, which is the only
horizontal layer there (984 usable tracks along a coefficient SRAM's 84 um).
Every count takes one crossing per net and no detour, and none subtracts the
tracks that the power grid's rails and via stacks take on M2 to M7. The
count was run on the placed databases only, so the demand after the clock
tree and scan is not measured.

Global route
------------

Signals are routed globally on M2 to M7, with M1 left to pin access, around
the M7 keep-out stripes, which the router sees as blockages. The pin layers
hold back more capacity for the detailed router than the layers above them:
0.35 on M2, 0.3 on M3, 0.15 on M4 and M5 and 0.1 on M6 and M7. A flat 0.25,
the platform's own setting, left most of run pass-1's router markers as shorts
on M3 and end-of-line spacing on M2. The router's extra iterations
against overflow are bounded at 10, and the non-default rule that the tree
builder puts on the clock roots is taken off first, because the router
otherwise gave it up three nets at a time and did not finish.

The stage then repairs on the routed parasitics, with ``scan_en`` freed as
after the tree: slew and capacitance with a margin of 20% under the limits
(``route_repair_margin``), then setup, then hold at SS and FF with 10 ps of
margin (``hold_margin``). It legalizes the new cells and reroutes the nets
that changed, and writes the guides, from which ``make congestion`` draws the
routing demand. In run route-6, before the floorplan and grid were reworked,
the slew repair took over 40 minutes; on the reworked floorplan it takes
under a minute (run gr-1). At a 10% margin three lane nets of 53 to 88 loads
came out of run rel-5's detailed route 18% over the slew that they had here,
up to 340 ps at SS, so the margin is 20%.

The inputs' hold budget in the specification is 0 ps outside, counted from
the mean register arrival of the port's clock, so an input path's hold
slack moves with every clock arrival that the route moves against that mean.
Run rel-5's detailed route took the slope inputs into ``u_slope_ingest``
from at least +10.1 ps of hold at FF here to -14.5 ps at sign-off (246
endpoints), and ``scan_in[0]`` to -0.3 ps at SS in shift mode. For the hold
repair of this stage only, the inputs' minimum delay is therefore set to
-30 ps (``port_hold_margin``) against the same mean, the scan inputs'
included, and put back to 0 ps afterwards. On rel-5's clock tree the stage
then ended with 73,560 cells, 1,152 more than rel-5's, almost all of them
hold buffers on input paths, and with setup at +1.9 ps and hold at FF
+10.3 ps (run close-1).

The SRAMs block M1 to M4, so M6 is the only horizontal layer across them. In
every run so far most of the overflow is horizontal and lies over the macros:
over the bank beside each bank group's inner channel, whose nets cross it to
reach the centre, and along the coefficient SRAMs' pin edges. The band
between the bank groups and under the coefficient row carries the rest.

=======  =======================================  ========  =================
run      change                                   overflow  setup WNS, SS
=======  =======================================  ========  =================
route-3  layers derated by 0.5                    163,648   -588.9 ps
route-4  layers derated by 0.25                   7,402     -999.2 ps
route-5  placement density 0.50                   12,823    -390.7 ps
floor-1  bank groups in the south centre          20,364    -215.0 ps
route-6  density 0.60, grid of run ``grid-2``     6,674     -495.2 ps
floor-3  bank pairs stacked, 17.4 um channels     2,733     -446.5 ps
floor-4  pairs stacked, 11.64 um channels, M2     789       -270.2 ps
         0.35 and M3 0.3 held back
=======  =======================================  ========  =================

The figures are those of the first global route, before repair. Lowering the
density spread logic into the strips beside the coefficient row, and moving
the banks to the centre packed the lanes and both crossbars into one band, so
both were dropped.

Clock tree budget
-----------------

The ``core_clk`` tree reaches about 6,600 registers, of which six in seven
sit behind the 11 clock gates, and the clock pins of the 14 SRAMs. Its limits
are taken from three parts of the timing budget at SS: the bank read, the
window that sign-off gives the port registers, and the latency that the chip
must balance against. ``make check-clocks`` holds both trees to them at SS and
FF.

===========================  =============================  ==============
figure                       ``core_clk``                   ``fabric_clk``
===========================  =============================  ==============
register skew                30 ps                          30 ps
latest register or SRAM      300 ps                         300 ps
SRAM against register mean   from 30 ps before to 0 after   no SRAMs
===========================  =============================  ==============

Bank read
~~~~~~~~~

A bank read is launched at the SRAM's clock pin and must reach the lane's
operand store in the same cycle, through the read crossbar and with no
register in between (specification, Bank map). With ideal clocks
the placed read path had -7.7 ps of slack (see Placement and timing), so the
tree has nothing to give it. An SRAM that is clocked after the operand stores
loses its offset on every read, so no SRAM may come after the register mean.

The SRAM's branch and the operand store's branch share only the trunk. The
5% late derate on the one and the 5% early derate on the other cost the read
about a tenth of the insertion delay below the point where they part, which
is about 20 ps for a 300 ps tree. Aiming each SRAM a little ahead of the mean
gives that back. The lead is paid by the paths into the SRAM's address, data
and enable pins, which start at registers beside the banks, and it may be no
larger than the register skew, so that those paths lose no more to the tree
than any other one-cycle path.

Port registers
~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers, and
sign-off holds every register on a port path to within 5% of the period of
that mean at every corner: 50 ps for ``core_clk`` and 125 ps for
``fabric_clk``, as sign-off 1.6d reports the window. The tree's own budget
takes 30 ps, the specification's setup uncertainty, which is the tighter.
The slope registers are at the west edge behind the ingest
gates, the layer registers at the east edge behind the egress gates, and
timing repair or the ECO can put a port path on any leaf. The tree therefore
keeps every register within 30 ps of every other one, which holds each port
register within the window wherever it lies. A one-cycle path between two
branches then loses at most 30 ps to skew, the same as the specification's
setup uncertainty against which the placed paths were closed.

Latency at the chip boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the port budgets count from the tile's mean arrival, the chip must
clock the registers that face the tile's ports that much after its own
clock root, and balance them to the tile's latency. The clock paths of such a
port path share nothing below the chip's root, so the derates cost it about
10% of the tile's insertion delay, and no balancing at the chip takes that
back. Holding this loss within the 30 ps window of the port registers limits
the latest clock pin to 300 ps. The same tenth is lost on any path between
two branches of the tile, since they share only the trunk.

``fabric_clk`` is held to the same rules: 30 ps in the tree's own budget,
against sign-off's 125 ps window, and it has no SRAMs.

Building the tree
~~~~~~~~~~~~~~~~~

The tree builder (``clock_tree_synthesis``) gives the clock gates a tree of
their own, which it then balances against the ungated registers with delay
buffers at the top of the ungated branch. In run pass-1 that left the ungated
registers 41 ps after the gated ones. ``flow/cts.tcl`` therefore turns the
builder's balancing off (``-no_insertion_delay``) and balances the branches
itself:

1. Each clock gate is placed at the centre of the registers that it clocks,
   before the tree is built. The placer had left the gates 14 to 69 um from
   their registers.
2. The builder makes leaves of at most 20 sinks within 30 um, from
   ``BUFx8`` and ``BUFx12``, with clock wires estimated on M5.
3. A ``BUFx12`` beside the ``core_clk`` pin drives the root. The port is
   timed with a ``BUFx2`` driver, which took 120 ps to reach the root buffer
   that the builder put in the middle of the die.
4. Each gate is hung through a buffer of its own at the earliest net of the
   ungated tree within 120 um, and the buffer is then sized so that the
   gate's registers reach the register mean. The gated branches hold six
   registers in seven and are the deepest, so they set the level.
5. Registers that the builder hung on a branch net are moved to the nearest
   leaf, and each leaf buffer more than 10 ps from the mean is sized one step
   up or down, twice.
6. Each SRAM gets a ``BUFx12`` or ``BUFx16f`` beside its clock pin, fed from
   the tree net within 120 um that brings the pin nearest 10 ps ahead of the
   register mean. With the buffer at the tree net instead, the wire into the
   25 fF clock pins left 11 of them over 60 ps of slew at TT.
7. The buffers are legalized, and the spread of the port registers (the 814
   flops on paths from or to the stream ports, see Checking the tree) is
   reported on the placement estimate. The SRAM buffers load the tree nets
   that they hang on after the leaves were balanced, which makes the
   branches below those nets later: in run rel-13 the ungated branch moved
   from 306.7 to 330.4 ps on average against a register mean of 299.8 ps,
   and the port registers from -16.9 to +10.1 ps about the mean to -17.4 to
   +45.1 ps. The tree stage moves no register for that; the post-route
   repair mends it (Port window after the route). Moving each port
   register more than 15 ps from the mean to a leaf of its branch nearer
   the mean gains little, since the ungated branch has no much earlier leaf
   near the egress (-8.6 to +42.4 ps in run rel-13), and overloads leaves:
   one slope ingest leaf took 32 sinks, whose clock pins sign-off read at
   72.6 ps of slew at TT against 60.

The tree is saved as ``10_cts_tree.odb``. The
repairs then run in a new session on that database, because the tree's
trial edits leave the resizer with a pin of a removed cell and
``repair_design`` stops (ORD-2018). The log of that session is
``build/malabo_ftr/logs/10_cts_repair.log``.

After the tree the scan chains are traced from ``scan_in`` through the
netlist and stitched again by clock leaf. Each chain keeps its flops, so the lengths stay as the scan stage balanced them, and
visits the leaves in the order in which its old order reached them, so that
neighbours share a leaf. No chain ends on a synchronizer's first stage. The
stage rewrites ``scan_chains.txt`` and ``scan_order.txt`` for the new order,
and they replace the scan stage's reports. Slew, capacitance and fanout are
then repaired on placement parasitics (``repair_design``), ahead of setup
and hold repair.

Port window after the route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed clock wires move the port registers by some ps more than the
placement estimate shows. The post-route repair (``flow/route_repair.tcl``)
therefore reads every port register's late arrival at SS on the extracted
route, before its other repairs, and for each one more than 30 ps after the
register mean swaps the nearest buffer above its clock pin that has a faster
flavour one flavour faster (L to SL), and for one more than 30 ps before the
mean, one slower; up to three passes. A swap keeps the footprint and pins, so
no wire changes, and the repairs that follow time the new clock. The buffers
above the port budgets' ``core_clk`` reference register keep their flavour,
because the SDC is not read again. A probe of the step on run rel-13's
detailed route (``12_route_raw.odb``, before its route fix), extracted, found
39 port registers more than 30 ps after the mean, the latest +49.0 ps (late
arrivals at SS); seven leaf buffers from ``BUFx8`` L to SL took that to
+40.3 ps, and two ``BUFx12`` buffers one level up, L to SL, to +29.4 ps, with
the register mean moving from 298.4 to 298.1 ps. On the placement estimate
the same seven leaf swaps had gained 22.7 ps, the routed wires 8.7.
In run rel-14 (commit 88db687) the step read the latest port register
+42.9 ps after the mean on the final route; five leaf buffers L to SL, one
slope ingest leaf buffer R (one flavour slower, for early registers) and
three ``BUFx12`` buffers one level up L to SL left every port register
within 30 ps (the widest -28.0 ps), and sign-off read the window at 26.6 ps
at SS, 23.1 at TT and 23.0 at FF against 50, with clock slew 42.0 ps at TT
against 60.
The ECO revision keeps the base's tree: its copy of the script
(``eco/clock_wires.patch``) swaps no clock buffer.

Results
~~~~~~~

The figures below come from run ``cts-4`` (``runs/``), on the scan database
of run pass-1 and on that of the stacked-bank floorplan, with parasitics
estimated from placement, and from ``make check-clocks`` on each
``10_cts.odb``. They rest on the SRAMs' typical-only view, so they are
estimates. Clock slew is read at TT in a session of its own.

==================================  ===============  ===============  ===============
figure                              pass-1           cts-4            cts-4, stacked
==================================  ===============  ===============  ===============
``core_clk`` register skew, SS/FF   121.6 / 82.7 ps  111.1 / 66.1 ps  110.3 / 77.1 ps
latest register or SRAM, SS         549.8 ps         356.1 ps         353.2 ps
SRAMs from the register mean, SS    +14.3 to +105.2  -6.4 to +33.9    -12.7 to +31.1
port registers from the mean, SS    +2.0 to +42.4    -6.4 to +33.5    -7.4 to +31.9
delay buffers at the ungated root   3                0                0
scan neighbours on other leaves     --               2,708 to 479     2,802 to 490
SI pins under 10 ps of hold slack   --               1,263 to 151     1,302 to 147
hold buffers (RSZ-0032)             4,472            560              2,150
slew violations after the stage     290              5                3
clock pins over 60 ps at TT         1 (sign-off)     7                6
setup WNS at SS after the stage     +0.2 ps          -1.8 ps          -0.2 ps
hold WNS at SS / FF                 +14.8 / +10.0    +29.2 / +10.0    +20.7 / +10.0
==================================  ===============  ===============  ===============

The tree does not yet meet the budget. The register skew comes from the
datapath branch of lane 1, whose 907 registers are spread over the lane and
are clocked from about 275 to 356 ps, from the half-gate branches of lane 0
(about 258 to 278 ps), which no size of their gate buffers brought nearer the
mean, and from the earliest ungated leaves, against a mean of about 295 ps.
The egress output branch puts the layer registers up to 33.5 ps after the
mean at SS, outside the sign-off window. The coefficient SRAMs come up to
34 ps after the mean, since no tree net within 120 um of them arrives early
enough, and at FF every SRAM is after the mean, because the buffers are
chosen at SS. The coefficient SRAMs' clock pins are at 77 to 109 ps of slew
at TT. The hold buffer counts of the two floorplans differ by a factor of
four for about the same added area, because repair chose
larger delay cells in the pass-1 run (0.9% against 0.8%), so the count alone overstates the gain.
