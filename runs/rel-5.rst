Run rel-5: the first route without router markers
=================================================

``make signoff`` from a fresh clone of commit bbea734, build folder empty,
at 8 threads (12 for the router), started at 16:46. It has this session's
changes: M8 straps clear of the stack landings (run grid-3), a 20% margin
in the after-tree design repair (run cts-6), slew repair on the global
route's wires (run gr-1), up to 21 router rounds, and the post-route
flavour swaps for slew and hold (run repair-1).

The run stopped at the post-route repair: after the setup swaps had met
setup, the new hold pass made OpenSTA abort (an index out of range in its
timing graph's edge table). Taking it for a swap made while paths of the
same pass were still to be read, commit 74db54c chose every cell before
swapping any, and ``make signoff-base`` was started again in the same clone
at that commit; make kept every stage up to the detailed route and ran the
repair again, which aborted at the same point. The cause is not found.
Commit 335c11a switches the hold pass off in the repair script, so hold after
the route stays as routed, and ``make signoff-base`` was started a third time
at that commit. Two of the restarts at first began synthesis again, because
a settings change (commit 5aa0875, reverted in 335c11a) had given
``flow/config.tcl`` a new date; they were stopped within seconds, before
any stage's output was written, and the settings file's date was set back
in the clone and in its date record, so only the repair and what follows it
ran again. The ECO revision is built beside it from this base in a clone of
its own (run eco-5), since ``make signoff`` would start it only after the
base's sign-off, too late for this session.

Stages
------

=======================  ======  ==========================================
stage                    ended   figures
=======================  ======  ==========================================
synthesis                16:52   72,101 cells
global placement         17:25
scan                     17:32
clock tree               17:48   97 buffers in 50 nets for slew and
                                 capacitance at the 20% margin; 1,614 hold
                                 buffers; 72,330 cells; setup SS -19.7 ps
                                 (one endpoint), hold FF +10.0 ps
global route             18:04   overflow 0; first route setup SS -19.7 ps
                                 (rel-4: -41.1); 10 buffers in 6 nets for
                                 slew on the route's wires; after repair
                                 setup SS +1.9 ps, hold FF +10.1 ps, 72,408
                                 cells
detailed route           20:24   0 markers after 17 rounds, antenna 0,
                                 peak 30.4 GB, 134 minutes
post-route repair        20:41   aborted in the hold pass (see above)
=======================  ======  ==========================================

The detailed route
------------------

=====  ========  =======  =====  ========  =======
round  markers   time     round  markers   time
=====  ========  =======  =====  ========  =======
0      36,163    24 min   9      41        9 min
1      12,102    27 min   10     33        5 min
2      11,169    19 min   11     10        4 min
3      1,551     15 min   12     6         1 min
4      510       7 min    13     5         0.5 min
5      335       4 min    14     5         0.3 min
6      206       3 min    15     5         0.3 min
7      117       3 min    16     0         10 min
8      74        3 min
=====  ========  =======  =====  ========  =======

Rel-4 stopped after round 6 with 46 markers, 35 of them in one 20 um square
of lane 0 (x 120 to 140 um, y 60 to 80 um). Given the rounds, the router
cleared them all. That square holds the most cell pins of any 10 um window
of rel-4's route (2,537 pins, against 1,700 to 2,400 elsewhere at 45 to 60%
cell area), 1,038 of its cells lane 0's, with 192 OA211x2 among them.

The post-route repair
---------------------

On the extracted route, before repair:

================================  ==========
figure                            rel-5
================================  ==========
setup WNS, SS                     -164.9 ps
setup TNS, SS                     -34,397.8
hold WNS, FF                      -13.8 ps
hold TNS, FF                      -1,053.1
pins over the slew limit, SS      103
================================  ==========

The longer routes of the later rounds cost setup: rel-4's route read
-108.7 ps. The worst path runs from ``u_sequencer/writeback_kind[0]``
through lane 1's result selection and the write crossbar into
``u_layer_egress/m_layer_tdata[4]``; its launch clock arrives at 329.6 ps on
the ungated branch and its capture clock at 235.9 ps behind the egress
gate, so 93.7 ps of the miss is skew, and one net on it,
``g_lane[1].u_lane/place9710`` (a BUFx10 with 49 loads), adds 179.3 ps to
the MAJx2 that it drives. In the aborted repair the resizer's flavour swaps
met setup at SS (658 cells, +0.03 ps) and the slew pass swapped 6 of 7
drivers faster.

The repair without the hold pass (commit 335c11a), on the same extracted
wires:

================================  ==========  ==========
figure                            before      after
================================  ==========  ==========
setup WNS, SS                     -164.9 ps   0.0 ps
setup TNS, SS                     -34,397.8   0.0
hold WNS, FF                      -13.8 ps    -13.8 ps
hold TNS, FF                      -1,053.1    -1,053.1
pins over the slew limit, SS      103         70
cells swapped                     --          664
================================  ==========  ==========

The slew pass swapped 6 of 7 drivers faster; the 4 drivers left over the
limit were already SL. The final database was written at 21:28.

.. image:: rel-5.png
   :alt: routed and filled malabo_ftr of run rel-5

*The routed and filled layout of run rel-5, drawn by*
``flow/layout_picture.py`` *from its* ``final.def``.

Own checks and sign-off
-----------------------

``make signoff-base`` at commit 335c11a, after the repair, final stage and
GDS: ``check-final`` passes (79 of 79, SLVT 22.6% of 72,408 cells),
``check-scan-shift`` passes (8 chains) and ``check-x-reset`` passes;
``check-clocks`` fails (``core_clk`` register skew 120.1 ps at SS and 82.1 ps
at FF against 30 ps, latest sink 373.4 ps against 300 ps, SRAMs up to 27.5 ps
at SS and 40.2 ps at FF after the register mean). ``signoff run`` with
``--record`` at 8 threads:

.. code-block:: text

   SIGNOFF FAIL malabo_ftr (not signed off): 23 passed; failed: routing, drc,
   lvs; open: slack, electrical; not applicable: lock, frozen, antenna,
   rebuilt, levels, record

=============  ============================================================
check          rel-5
=============  ============================================================
routing        every item passes: 0 opens, 0 shorts, 0 violations of 73,655
               signal nets; failed only on its pending row, since removed
drc            the deck's 258 rules on 82 of the die's 408 windows: no
               marker of a rule that stock blocks do not break (rel-4: M8.L.1
               126, M8.S.1 56); 51,436 markers in 16 rules that stock blocks
               break too; failed only on its pending row, since removed
lvs            0 shorts, 0 opens of 73,657 nets, every port labelled;
               failed only on its pending row, since removed
slack          setup met at every corner (+0.03 ps at SS); hold at FF
               -14.5 ps on 245 endpoints (1.21 ns in all), at TT -9.9 ps on
               57, worst from ``s_slope_tdata[111]`` to
               ``u_slope_ingest/entry_word[111]``; shift hold at SS -0.3 ps at
               ``scan_in[0]``
electrical     slew over 320 ps on 56 pins at SS, 55 at FF, 42 at TT, worst
               340.4 ps at ``g_lane[1].u_lane/_42698_/B``
clocks         16 of 16 items pass
ir             VDD 1.84% (12.9 mV), VSS 1.96% (13.7 mV) against 3%
power          102.2 mW at TT over the workload frame
mutants        passes, the two survivors proved equivalent as before
=============  ============================================================

The sign-off run ended at 22:36; ``runs/signoff.csv`` holds its recorded
figures.

Views
-----

``make views`` at commit 335c11a's view scripts, in a clone of its own with
``VIEW_DB`` naming rel-5's build folder, from 22:21 to 22:35: every view was
written (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both
modes, the pin order file). The timing sessions' clock figures and slack are
those of the integration notes (Clock insertion and skew).
