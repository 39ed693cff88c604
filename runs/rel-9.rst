Run rel-9: make signoff from a clean clone, on a new machine
============================================================

``make signoff`` from a fresh clone of commit 05630a1, ``build/`` a link to
an empty folder, 8 threads to the global route and 12 for the routing
stages, on a machine of 15 cores and 47 GB that had replaced the one of
runs rel-6 and rel-8; the base's half of the target runs ``signoff run
signoff/malabo_ftr.toml -j 8 --record``. The clone lay beside a link to the
locked limits, so the sign-off's ``lock`` check ran (2 of 2 items passed).
``runs/signoff.csv`` holds the figures that this run recorded (written by
``signoff run --record``). The layout picture is ``rel-9.png``.

The base's flow is the same as rel-8's (commit 0c551b9; the commits between
changed the ECO's route script and records only), but its results are not
the same on this machine: synthesis gave the same 72,101 cells, while the
global route read setup -1.5 ps at SS after repair (rel-8 +0.1 ps) and the
tree, the route and the figures below differ. What differs between the two
machines was not traced; runs at fixed threads repeat on one machine
(rel-6 and rel-8's final DEFs were equal byte for byte).

Stages
------

====================  ========  ============================================
stage                 ended     figures (the files' dates)
====================  ========  ============================================
synthesis to grid     03:52     started 03:47; 72,101 cells
global placement      04:07
placement repair      04:09
scan, clock tree      04:20
global route          04:32     overflow 0; setup -1.5 ps SS, hold +10.1 ps
                                FF after repair; 75,183 cells
detailed route        05:25     53 min, no marker after the ninth round
route fix             05:50     probe: 5 pins over 310.4 ps at SS on one
                                driver (worst 315.2 ps), none at TT or FF;
                                it sized ``g_lane[1].u_lane/fanout13717``
                                up (BUFx2 to BUFx3) and routed 11 nets
                                again: 223, 8, 3, 0 markers
route repair          05:54     465 flavour swaps (66 for setup)
final, GDS            05:56
own checks, sign-off  06:38     beside the ECO revision's edit
====================  ========  ============================================

Markers after each round of the detailed route:

.. code-block:: text

   35625 10497 9395 760 130 25 4 4 0

Own checks
----------

``check-final`` (79 of 79 floorplan items), ``check-scan-shift`` (SCAN
SHIFT PASS, 8 chains) and ``check-x-reset`` (X RESET PASS) pass.
``check-clocks`` fails, as pending ``clock_skew`` says: at SS register skew
101.7 ps against 30 and latest sink 357.4 ps against 300, and 8 of the 14
SRAMs after the register mean, up to 33.8 ps
(``u_coefficient_store/g_sram[5]``); at FF skew 73.7 ps, latest sink 203.3
ps (passes), 13 SRAMs after the mean, up to 42.5 ps. ``fabric_clk`` passes
at both corners. The base's half ends "failed: check-clocks".

Sign-off
--------

**SIGNOFF PASS malabo_ftr: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record.**

=====================================  =====================================
figure                                 value
=====================================  =====================================
setup, func, SS / TT / FF              +2.1 / +154.6 / +232.9 ps
hold, func, SS / TT / FF               +21.0 / +14.9 / +3.0 ps
setup, shift, SS                       +336.4 ps
router violations, DRC violations      0, 0 (47,829 stock markers)
LVS                                    pass (7 of 7)
electrical                             13 of 13, every corner
clock slew, port skew                  39.1 ps, 46.5 ps
static drop, VDD / VSS                 1.71% / 1.97%
power at TT, workload frame            102.9 mW (SRAMs 79.6 mW, estimate)
cells, cell area, utilisation          75,984, 9,444.6 um2, 55.4%
die                                    233.55 x 168.48 um, 39,348.5 um2,
                                       aspect 1.386
wire length, vias                      871,842 um, 982,988
mutants, control mutants               100%, 90%
=====================================  =====================================

Views
-----

``make views`` ran on the base's final database in the clone after the
base's sign-off run, beside the ECO revision's route (06:39 to 06:48), and
wrote every view: GDS, LEF, netlist, the pin order (equal to
``constraints/malabo_ftr_pins.tsv``), SPEF for SS, TT and FF, Liberty for
each corner in a session of its own, and the SDC of both modes. The timing
sessions read:

==================================  ============  ============  ============
figure                              SS            TT            FF
==================================  ============  ============  ============
``core_clk`` latency, rise (ps)     209.7-362.0   155.1-279.7   124.3-234.5
``core_clk`` mean register arrival  267.3         204.1         168.9
``fabric_clk`` latency, rise (ps)   56.4-71.5     42.8-54.7     35.0-45.2
setup WNS (ps)                      +2.1          +154.6        +232.9
hold WNS (ps)                       +20.9         +14.9         +3.0
==================================  ============  ============  ============

ECO half
--------

The patched RTL's synthesis ran beside the base's flow. The ECO edit ran
on the base's final database beside the base's sign-off run (05:56 to
05:59): 97 changed endpoints moved onto their new cones, 13 dead gates
swept, the enable's 96 loads behind 4 fanout buffers, 147 cells added, 13
removed and 1 moved (148 added or moved, against the goal of 300), 6
drivers sized up for slew on the placement estimate, no hold buffer; the
three new flops joined chains 4, 2 and 2 beside their neighbours; 1,143
nets whose wires cross the new, moved or sized cells, 1,418 nets in all,
lost their wires. Setup at SS on placement estimates read -17.0 ps before
the edit and -50.2 ps after it, on the base path from
``u_core_reset.pipeline_q[1]`` to the enable of the coefficient store's
staging clock gate; hold at FF +10.0 ps before and after.

The ECO route waited for the route lock until the base's sign-off run
ended (06:38) and routed 1,456 nets without wires in 28 minutes. It met
no ``DRT-1231`` this time, and converged, unlike run eco-8's on rel-6's
base:

.. code-block:: text

   17670 1824 1026 188 65 48 48 12 11 11 10 10 5 4 4 4 3 3 3 3 3

Three shorts stayed, all base nets of lane 0 near (121, 62) um, on M4 and
M2. The route fix then probed the extracted route: 22 pins over 310.4 ps
at SS (worst 484.0 ps), 4 at TT (440.7 ps), 2 at FF (420.8 ps), on the nets
of 4 drivers. It sized up ``zero_write`` (SDFHx3 to SDFHx4),
``eco_buffer_1`` (BUFx5 to BUFx6f) and ``eco_cell_115`` (INVx1 to INVx2),
and left ``eco_cell_116``: an ``XNOR2x2``, the largest XNOR2, that settled
at x = 50 um beside its inputs from the sequencer and drives one load, a
new flop at x = 146 um, 96 um away. It dropped the wires of 155 nets (the
49 that cross the resized cells, the 6 marked nets and 92 within 0.2 um
of a marker) and routed them again:

.. code-block:: text

   3933 510 295 146 118 103 78 38 19 19 18 18 11 11 8 7 3 3 3 3 3

Three shorts were left, again in lane 0's densest area, two of them other
nets than the ECO route's: ``g_lane[0].u_lane/net11037`` to ``_20515_``
on M2 at (123.03, 63.29) um, ``_18566_`` to ``net13991`` on M2 at
(122.28, 62.17) um, and ``_17684_`` to ``VSS`` on M3 at (122.98, 63.16)
um, the spot of run close-2's M3 short to VSS under the M9 VSS strap's
via stacks. The ECO's zeroing AND gates settle between the lanes and the
write crossbar, ten of them within 12 um of that spot
(``eco_cell_86`` at (125.0, 61.8) um, ``eco_cell_67`` at (122.3, 66.7)
um), so nets of lane 0's densest windows lose their wires and are routed
again there. The route fix's route took 42 minutes (07:10 to 07:52). The
repair swapped 80 flavours (4 for slew, 8 for hold, 45 for setup) and
left 2 pins over the slew limit by its own count; final and GDS were
written at 07:57.

The revision's own checks: ``check-eco-final`` (79 of 79 items),
``check-eco-scan-shift`` (SCAN SHIFT PASS, 8 chains) and
``check-eco-x-reset`` (X RESET PASS) pass; ``check-eco-clocks`` fails as
the base's does (the revision keeps the base's tree: 101.7 ps of skew at
SS).

The revision's sign-off run (``signoff run signoff/malabo_ftr_eco.toml -j
8 --record``, 08:04 to 08:33):

**SIGNOFF FAIL malabo_ftr_eco: 25 passed; failed: slack, clocks; open:
routing, lvs, electrical; not applicable: antenna, rebuilt, levels,
record.** ``frozen`` (10 of 10), ``goals`` (148 cells added or moved, at
most 300), ``drc``, ``ir``, ``gatesim``, ``equiv``, ``bench``,
``coverage`` and ``mutants`` on the patched RTL pass.

=====================================  =====================================
figure                                 value
=====================================  =====================================
setup, func, SS / TT / FF              +2.2 / +155.2 / +233.2 ps
hold, func, SS / TT / FF               +20.9 / +9.3 / -9.2 ps
setup, shift, SS                       +319.6 ps
router violations, DRC violations      3, 0
electrical                             2 pins over 320 ps at each corner:
                                       ``eco_buffer_0/A`` 456.9 ps and
                                       ``eco_buffer_1/A`` 408.7 ps at SS
clock slew                             74.5 ps at TT on 10 pins of
                                       ``clknet_leaf_54_core_clk``
static drop, VDD / VSS                 1.71% / 1.97%
power at TT                            103.0 mW
cells, cell area, utilisation          76,118, 9,457.6 um2, 55.5%
wire length, vias                      875,874 um, 991,512
mutants, control mutants               100%, 95%
=====================================  =====================================

Causes, as read from the reports and the database:

* The hold miss (-9.2 ps at FF, 3 endpoints, from
  ``u_register_bridge.u_request_sync.stage1_q`` to ``request_seen``) and
  the clock slew (74.5 ps at TT, worst ``u_register_bridge.acknowledge_q``)
  are on one clock leaf, ``clknet_leaf_54_core_clk``: the new flop
  ``u_sequencer/frame_zero_modes`` joined it, so the ECO dropped its wires
  and routed it again. Its driver stands at (106.7, 35.6) um and its
  register bridge sinks about 30 um south; the base's worst clock slew is
  39.1 ps.
* The slew misses lie on the zeroing enable's trunk ``eco_net_0``, from
  the new ``zero_write`` flop at x = 146 um to its four fanout buffers
  between x = 33 and 150 um. The route fix sized the flop to SDFHx4, its
  largest size, and the trunk has no repeater.
* The shorts are described above. ``eco_cell_116``'s net, which the route
  fix had left at 484 ps, came under the limit after the repair's flavour
  swaps.

So ``make signoff`` ended "failed revisions: eco base": the base's only
failed step is ``check-clocks``, the revision's are ``check-eco-clocks``
and its sign-off run. The whole target took 4 h 46 min (03:47 to 08:33).

``make views VIEW_DB=build/malabo_ftr_eco`` then ran in the clone on the
revision's final database (08:34 to 08:40), beside the two release runs,
and wrote every view; the pin order equals the base's. Its timing
sessions read ``core_clk`` 209.7-378.6 ps at SS (the latest sink 16.6 ps
later than the base's), setup +2.2 / +155.2 / +233.2 ps and hold +20.9 /
+9.3 / -9.2 ps at SS / TT / FF.

Release runs
------------

``signoff run --release`` ran in the clone on both revisions' databases,
side by side at 6 cores each (08:34 to 09:09), each with its own
``--out``:

* base: **SIGNOFF PASS malabo_ftr: 30 passed** (the record: 21 of 21
  figures equal to those of ``runs/signoff.csv``); not applicable:
  frozen, antenna, rebuilt, levels.
* ECO revision: **SIGNOFF FAIL malabo_ftr_eco: 26 passed; failed:
  routing, lvs, slack, clocks, electrical**, the items that the plain run
  had left open or failed; not applicable: antenna, rebuilt, levels.
