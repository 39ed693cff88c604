Run rel-11e: the ECO revision on run rel-11's base
==================================================

The ECO revision of the repaired RTL (RTL freeze 1ff323d with the
``ZERO_MODES`` patch), built on the final database of run rel-11 in that run's
clone and build folder, routing stages at 12 threads, sign-off at 8 with
``--record``. Four attempts.

Attempts 1 and 2
----------------

Attempt 1 ran the edit on the base of rel-11's third attempt; it is in run
rel-11's record (its except list named the SRAMs as new flops; mended in
commit ceec080). Attempt 2 ran the edit (flow of e9853e6) on rel-11's
signed-off base at 05:38 to 05:42: 164 cells added, 12 removed, 1 moved
(165 counted against the limit of 300), 12 gates swept, 4 fanout buffers,
16 trunk repeaters (reach 35 um), 108 new cells moved to quieter places
(crossing cost 35,047 to 8,892), 3 drivers sized for slew, setup -73.7 ps
at SS on placement estimates; its except list named the 3 new flops, the
12 removed cells and the moved one. Its route of every net began at 06:05
and was ended when the working session stopped.

Attempt 3
---------

``make eco-gds`` then ``make signoff-eco`` in the same folder at commit
4e529c0 (flow of e9853e6 for every stage), from 07:17; the edit was up to
date, so the route began at once.

======================  ========  ==========================================
stage                   ended     figures
======================  ========  ==========================================
ECO route, every net    08:16     75,705 nets (wires dropped on 74,593),
                                  56 min, peak 31.6 GB, 0 markers after the
                                  ninth round
route fix               09:07     probe: 25 pins over 310.4 ps at SS on the
                                  nets of 3 drivers (worst 346.3 ps), none
                                  at TT (288.5) or FF (271.3); 3 drivers
                                  sized up one step; route of every net
                                  44 min, 0 markers after the ninth round
route clean             09:09     no marker, no capacitance miss: copied
repair                  09:13     267 flavour swaps (6 slower for hold, 75
                                  faster for setup, 186 by the resizer)
final, GDS              09:15
======================  ========  ==========================================

Markers after each round, the ECO route and the route fix's route:

.. code-block:: text

   35332 10433 9730 939 169 29 11 11 0
   35424 10472 9584 892 124 32 2 2 0

The route fix sized ``u_coefficient_store/_3685_`` from INVx1 to INVx2 and
its legalization, every other cell locked, moved it by 0.054 um in x and
one row (0.27 um) in y. With ``placement`` kept in the ``[frozen]`` table
that base cell would fail the sign-off although it is the round's own edit.
Commit 884b226, applied before the sign-off run, adds ``make eco-except``
(``flow/eco_except.tcl``): before each sign-off of the revision it writes
the except list from the edit's list and each base cell whose master
changed and which moved between the ECO's route and the route after the
route fix and route clean stages. It listed that one cell (17 names).

The revision's own checks: ``check-eco-final`` 79 of 79, ``check-eco-grid``
equal (135,342 supply shapes of 2 nets; M1, M2, M5, M6, M8, M9 and the vias
between them), every scan chain shifts, no control output unknown after
reset; ``check-eco-clocks`` fails with the base's figures (pending
``clock_skew``).

Sign-off run (09:16 to 09:49): SIGNOFF FAIL, 25 passed. ``frozen`` passed
(11 of 11; ``placement`` with 14 names excepted, ``clock_tree`` with 3).
``routing``, ``lvs``, ``electrical`` and ``clocks`` failed only because
nothing failed under their pending rows any more (rel-9e's router shorts,
slew on the zeroing trunk and clock slew on the register bridge's leaf are
gone). One real miss, hold at FF in both modes:

.. code-block:: text

   fail hold/func/FF: -0.006416 ns (at least 0),
     u_bank_write_crossbar/bank_chip_enable[2]$_SDFF_PP0_/QN to
     g_lane[1].u_lane/adder_b[169]$_DFF_P_/SI; 1 of 14681 endpoints miss

The path runs through two hold buffers (``hold18541``, ``hold17313``,
BUFx2 R), from an R launch flop; R is the slowest flavour, so the repair's
hold pass had no cell left to slow ("Hold pass 2: 1 paths under 2.0 ps,
0 cells swapped slower"). A flavour swap of the capture flop does not help
either: the SDFHx1 R view's hold constraint on SI at FF is larger than the
L view's (3.0 to 25 ps against 1.7 to 12.7 ps over the table).

Attempt 4
---------

Commit f357248 adds the route hold stage (``flow/route_hold.tcl``) to the
revision's chain after the repair, and removes the four pending rows under
which nothing failed and the slack row. The stage (09:34 to 09:42)
extracted the repaired route and timed it at SS, TT and FF in both modes,
one corner and mode a session: one endpoint under 2 ps, the one above at
-6.42 ps at FF in func mode (the shift-mode session at FF listed none,
where the sign-off run had listed the same path in both modes; not traced).
It put one BUFx2 R (``route_hold_buffer_1``, at (19.008, 73.44) um, 0.4 um
from where it was dropped) in front of the SI pin, and routed the two
changed nets among the kept wires with route clean's route session: 0
markers, no antenna violation, no net without wires, 3 min. Final and GDS
followed (to 09:52).

Own checks and sign-off run (``make signoff-eco``, 10:16 to 10:51): the
except list again named 17 (``make eco-except``); ``check-eco-final``,
``check-eco-grid`` (equal), ``check-eco-scan-shift`` and
``check-eco-x-reset`` passed, ``check-eco-clocks`` failed as before
(pending ``clock_skew``). The sign-off run:

.. code-block:: text

   SIGNOFF PASS malabo_ftr_eco: 30 passed; not applicable: antenna,
   rebuilt, levels, record

=========================  ==================================================
figure                     value
=========================  ==================================================
setup, func                +2.1 ps SS, +151.0 TT, +224.5 FF
hold, func and shift       +16.9 ps SS, +9.9 TT, +2.1 FF
slew                       307.3 ps worst at SS (eco_cell_110/A1; at most 320)
capacitance                18.4 fF worst against 23.04, no pin over
clock slew, TT             40.8 ps (at most 60)
port skew, core_clk, SS    40.6 ps (at most 50)
routing                    0 opens of 77,256 signal nets, 0 shorts, 0
                           violations
DRC, LVS                   pass
drop                       VDD 1.74% (12.2 mV), VSS 1.97% (13.8 mV)
power                      103.0 mW at TT (SRAMs 79.6)
cells, area                76,024 placed; 9,434.1 um2
frozen                     pass: placement (14 excepted), clock_tree (3
                           excepted), pins, pin order, outline, ports, V7,
                           M8, V8, M9; 165 added, 12 removed, 265 resized,
                           2 moved, 54,631 nets routed again
goal                       167 cells added and moved (at most 300)
coverage                   100% of 951 lines, 392 of 393 branches
mutants                    29 of 30; 19 of 20 in control, one set aside by
                           the sign-off's rule; survivors 12
                           (``slope_ingest.sv`` line 138) and 107
                           (``coefficient_store.sv`` line 97)
=========================  ==================================================

The figures are in ``runs/signoff.csv``. ``make views
VIEW_DB=build/malabo_ftr_eco`` ran on this revision beside the sign-off
run (10:33 to 10:42, 2 threads) without error; the integration notes take
its figures.

The grid below V7 and the [frozen] layers
------------------------------------------

The ``[frozen]`` table's ``layers`` compares every wire and via of a
layer. To try the ``tool:`` row ``eco_grid_below_V7`` again, a copy of the
revision's configuration with ``layers`` set to every layer from M1 to M9
ran with ``--only frozen`` (signoff 1.6d, attempt 4's final database):
V7, M8, V8 and M9 passed with 0 changes, and every layer from M1 to M7
failed, with 43,360 (M1) to 3,460 (M7) changed nets, all named by signal
nets (``_0001_``, ``bank_addresses[12]``, ...), since the ECO routes every
signal net again. The table cannot tell the grid on those layers from the
signal wires, so ``check-eco-grid`` stands in for it, as the pending row
says.

Release bars
------------

``signoff run signoff/malabo_ftr.toml --release`` and ``signoff run
signoff/malabo_ftr_eco.toml --release``, each with its own ``--out`` and
``-j 6``, side by side in the same clone at commit f357248 (10:55 to
11:31), on rel-11's base and this revision (runs rel-r11 and rel-r11e):

.. code-block:: text

   SIGNOFF PASS malabo_ftr: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels
   SIGNOFF PASS malabo_ftr_eco: 31 passed; not applicable: antenna,
   rebuilt, levels

``record`` compared 21 and 22 figures with ``runs/signoff.csv`` and
passed.

Open at the end of this record
------------------------------

- Both revisions' own ``check-clocks`` and ``check-eco-clocks`` fail on the
  ``core_clk`` tree (pending ``clock_skew``).
- The ``[frozen]`` table cannot compare the grid on M1 to M7 (pending
  ``tool:`` row ``eco_grid_below_V7``); ``check-eco-grid`` does.
