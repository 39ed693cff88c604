Run rel-11: both revisions from a clean clone after the LATENCY_LAST repair
===========================================================================

``make signoff`` (8 threads to the global route, 12 for the routing stages,
sign-off at 8, with ``--record``) from a fresh clone whose ``build/`` linked
to an empty folder, on a new machine of 15 cores and 47 GB, started at
23:13 at commit 1ff323d, the RTL freeze with the ``LATENCY_LAST`` repair.
The clone lay beside the locked limits, so the sign-off's ``lock`` check
ran. It was moved forward, each time before any stage that the new commit
changes had run, to:

- d26bf54 (23:14, during synthesis): the ECO's route of every net, the
  ``[frozen]`` table with ``placement`` and the generated except list, and
  ``check-eco-grid``; none of these is read by a stage of the base;
- 52f637b (01:05, after the first attempt stopped in the route fix, see
  below): the route fix's retry after DRT-1231;
- 8e01907 (01:38, after the second attempt's route fix stalled): the route
  fix routes every net after its edit.

Each restart took up the build where it stood: ``make`` redoes a stage when
the content of its inputs changes, so only the route fix and what follows
it ran again.

The base's flow
---------------

====================  ========  ============================================
stage                 ended     figures
====================  ========  ============================================
synthesis to grid     23:18     72,384 cells after synthesis
placement, scan       23:34
clock tree            23:43
global route          23:55     overflow 0; setup +0.0 ps SS, hold +10.1 ps
                                FF after repair; 75,868 cells
detailed route        00:50     55 min, no marker after the eleventh round;
                                no antenna violation
====================  ========  ============================================

Markers after each round of the detailed route:

.. code-block:: text

   35884 10383 9132 913 194 92 27 20 20 4 1 0

The route fix's probe of the extracted route found 17 pins over 310.4 ps
(3% under the limit) at SS on the nets of two drivers, worst 330.3 ps
against 320, and none at TT (worst 243.2 ps) or FF (229.9 ps). It split
both nets behind a new buffer each (``route_fix_split_1`` at (84.1, 73.7)
um and ``route_fix_split_2`` at (98.0, 72.1) um) and dropped the wires of
44 nets: the two split nets and their new halves, and the 39 nets whose
wires cross the new cells.

Attempt 1 (commit d26bf54's route fix, every other net keeping its wires):
its router stopped at 01:02, in its first round, with ``DRT-1231`` (the pin
``g_lane[1].u_lane/store[350]$_DFFE_PP_/SE`` has no access point). That
pin's net, ``net14753``, had kept its wires. ``make signoff`` stopped with
"the base's flow failed".

Attempt 2 (commit 52f637b, which drops the wires of the named pins' nets
and routes again): the second route ran, 45 nets, and stalled:

.. code-block:: text

   1203 658 606 559 550 543 543 543 540 540 540 540 540 540 540 540 540 540 540 540 540

Of its 540 markers, 262 were shorts and 161 end-of-line keep-outs, between
the two split nets, the coefficient nets and lane nets that kept their
wires: the stall of the ECO's routes on the other netlist (runs eco-8 and
rel-10). The run was stopped at 01:36 during the route repair that
followed.

Attempt 3 (commit 8e01907): after the same edit, the route fix drops the
wires of every signal and clock net (75,508) and routes all 75,552 on the
global route's guides, the edit's in place of them for the nets that it
routed again.
Its route (01:41 to 02:33, 52 minutes at 12 threads) ended with one marker,
the same for its last nine rounds:

.. code-block:: text

   35937 10485 9322 969 161 31 13 12 12 4 4 1 1 1 1 1 1 1 1 1 1

an M2 spacing marker between ``u_coefficient_store/_0821_`` and the SRAM
``u_coefficient_store/g_sram[1]`` at (73.54, 92.45) um. The run was stopped
in the route repair that followed. Commit 6da5703 adds the route clean stage
(``flow/route_clean.tcl``): it routes the marked nets again alone, every
other net keeping its wires, and keeps that route only if it has fewer
markers. On a copy of this route in a scratch folder (4 threads) it routed
the one net to 0 markers in four rounds (3, 1, 1, 0) in 9 minutes. A route
repair on a copy of the detailed route's own database, before any route fix
(scratch folder, 3 threads), swapped 533 cells' flavours and left no pin
over the slew limit and one over its capacitance limit
(``u_bank_write_crossbar/_5554_/Y``, 25.0 fF against 23.0), so the flavour
swaps alone would have met this slew at the flow's extraction.

The clone, moved to commit 6da5703, ran ``make signoff`` again from 02:46.

Attempt 3 reached the base's sign-off
-------------------------------------

The route clean stage of commit 6da5703 (12 threads) routed the marked net
again to 0 markers; the route repair swapped flavours, and the final
database and GDS were written at 03:02. The base's own checks and sign-off
run followed, beside the ECO revision's edit:

- ``check-final`` (79 of 79), ``check-scan-shift`` and ``check-x-reset``
  pass; ``check-clocks`` fails as pending ``clock_skew`` says (SS: register
  skew 109.9 ps against 30, latest sink 372.2 ps against 300, 9 of the 14
  SRAMs after the register mean, up to 32.3 ps).
- **SIGNOFF FAIL malabo_ftr: 28 passed; failed: electrical.** One pin is
  over its capacitance limit at every corner in both modes:
  ``u_bank_write_crossbar/_5554_/Y``, an AOI21x1 (the largest AOI21),
  25.27 fF at SS (25.36 at TT, 25.5 at FF) against 23.04, driving one
  BUFx6f 91 um away. The route repair's own report had shown the same pin.
  Everything else passed: setup +2.0 ps at SS (+155.6 TT, +227.0 FF),
  hold +2.0 ps at FF (+9.8 TT, +15.7 SS), routing (0 violations), DRC,
  LVS, drop 1.97%, power 102.9 mW at TT, clock slew 41.8 ps, port skew
  44.0 ps; mutants 29 of 30 caught, 18 of 20 in control logic, the
  survivors named in the verification plan.

The run was stopped at 03:27, when the revision's route had started on that
base. Commit a62397f gives the route clean stage a repeater for each
driver over its capacitance limit (a ``BUFx4f`` of the driver's flavour
halfway to its loads, legalized with every other cell locked, its nets and
those that cross it routed again, kept only if that route ends clean), and
``make signoff`` started again at 03:28 from the route clean stage.

Attempt 4: the route clean stage
--------------------------------

In the run of commit a62397f the stage's marker round again routed the
marked net to no marker, its probe found the same capacitance miss, and it
put ``route_clean_repeater_1`` (``BUFx4f_ASAP7_75t_SL``) at (129.6, 44.0)
um, halfway between the AOI21 and its BUFx6f load, and dropped the wires of
15 nets: the two halves of the net and 13 nets that crossed the new cell.
Their route stopped with ``DRT-1231`` on the same SE pin of
``g_lane[1].u_lane/store[350]``, about 41 um from the repeater, whose net kept
its wires; the flop had not moved (it stands at (95.5, 21.1) um in the
route, in the marker round's result and in the edit's database alike).
Commit 9c621cb gives the stage's route the retry that names those pins'
nets, and ``make signoff`` started again at 03:51 from the route clean
stage.

Attempt 5: the repeaters' route
-------------------------------

In the run of commit 9c621cb the marked net's round again ended at 0
markers, and the probe found the same capacitance miss. The repeaters'
route of 15 nets stopped at the end of its first round with ``DRT-1231`` on
the same SE pin; the retry dropped the wires of its net, ``net14753``, and
routed 16 nets, which went

.. code-block:: text

   620 288 277 271 271 271 270 (and 270 for the last fourteen rounds)

so the stage kept the route without the repeater, the capacitance miss
too. The run was stopped at 04:32 in the route repair that followed: its
sign-off would have repeated attempt 3's. Commit e9853e6 makes the
repeaters' route a route of every net, and ``make signoff`` started again
at 04:33 from the route clean stage.

Attempt 6: a repeater and a route of every net
----------------------------------------------

In the run of commit e9853e6 (from 04:33) the route clean stage probed the
route first and found the same capacitance miss. It put
``route_clean_repeater_1`` (``BUFx4f_ASAP7_75t_SL``) at (129.6, 44.0) um,
legalized it with every other cell locked, dropped every signal and clock
wire and routed all 75,553 nets on the route's guides, the edit's for the
repeater's two nets (04:38 to 05:30, 12 threads):

.. code-block:: text

   35397 10521 9228 850 190 45 34 34 1 1 1 0

No marker, no antenna violation and no net without wires, so the stage
kept that route; the route fix's last marker was gone with it.

The route repair swapped 536 cells' flavours (137 for setup) and left no
slew or capacitance miss on the flow's extraction; the final database and
GDS were written at 05:34, and the base's own checks and sign-off run
ended at 06:05, beside the revision's edit:

- ``check-final`` (79 of 79), ``check-scan-shift`` and ``check-x-reset``
  pass; ``check-clocks`` fails as pending ``clock_skew`` says, with the
  figures of attempt 3 (the tree did not change): at SS register skew
  109.9 ps, latest sink 372.2 ps, SRAMs up to 32.3 ps after the register
  mean; at FF skew 73.5 ps, latest sink 205.5 ps (passes), SRAMs up to
  42.2 ps after the mean.
- **SIGNOFF PASS malabo_ftr: 29 passed**; not applicable: frozen,
  antenna, rebuilt, levels, record. ``runs/signoff.csv`` holds its
  recorded figures.

=========================  ==================================================
item                       figure
=========================  ==================================================
setup, func, SS/TT/FF      +2.1 / +155.0 / +227.1 ps
hold, func, SS/TT/FF       +18.3 / +11.5 / +3.9 ps
slew, SS                   307.1 ps worst (at most 320), no pin over
capacitance                no pin over at any corner
clock slew, TT             42.0 ps (at most 60)
port skew, core_clk, SS    41.4 ps (at most 50)
routing                    0 opens of 77,103 nets, 0 shorts, 0 violations
DRC, LVS                   pass
drop                       VDD 1.74% (12.2 mV), VSS 1.97% (13.8 mV)
power                      102.9 mW at TT (SRAMs 79.6)
cells, area                75,871 placed; 9,419.4 um2
coverage                   100% of 942 lines, 390 of 391 branches
mutants                    29 of 30; 19 of 20 in control, one set aside by
                           the sign-off's rule (rtl/lane.sv line 205)
=========================  ==================================================

The revision's edit then ran again on this base (164 cells added, 12
removed, 1 moved; its except list names the 3 new flops, the 12 removed
cells and the moved one), and its route of every net began at 06:05 under
the route lock; it had not ended when this record was written.

The ECO revision's edit on attempt 3's base
-------------------------------------------

Beside attempt 3's base sign-off run the revision's edit ran on its final
database (report ``eco.txt``): 164 cells added, 12 removed and 1 moved (165
counted against the limit of 300), 12 gates swept, 4 fanout buffers and 16
trunk repeaters (reach 35 um), 108 new cells moved to quieter places
(crossing cost 33,440 to 8,760), 3 drivers sized, no hold buffer; the new
flops joined leaves of 27.3, 18.0 and 25.4 um span. The whole-revision
global route gave guides to all 1,122 nets without wires, and the ECO's
route had set up 75,704 nets (wires dropped on 74,582) when the run was
stopped. The edit's ``frozen_except.toml`` named the fourteen SRAMs among
its 17 "new flops": the start places leave macros out and an SRAM master
counts as sequential. Commit ceec080 takes sequential standard cells only.

Checks of the repaired RTL
--------------------------

``signoff run signoff/malabo_ftr.toml --only lock,design,bench,coverage,mutants
-j 6`` in a clone of commit 0ecfc8d (run fn, 23:15 to 23:25): lock, design,
bench (15 of 15), coverage (100% of 942 lines, 390 of 391 branches) and
mutants (29 of 30, 19 of 20 in control) passed. The branch not taken and
the new survivor are the ingest's age counters' stop at 0xFFFF (verification
plan, Results). Attempt 3's full sign-off run drew 18 of 20 control mutants
caught, with survivors 12, 96 and 106.

Probe of the ECO's frozen table
-------------------------------

Before any revision existed, the revision's configuration was run with
``--only frozen`` in a scratch clone (run fz) whose base "final" database
was rel-11's scan database with fillers placed, and whose revision was a
copy of it with the fillers removed and placed again, one lane cell
removed and one register block cell moved by 54 nm, and with the except
list written as ``flow/eco.tcl`` writes it:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 118 s
           pass placement: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 2 changes
   figures: cells_added=0 cells_removed=1 cells_resized=0 cells_moved=1 nets_rerouted=0

The same with an empty except list:

.. code-block:: text

   FAIL  frozen       9 of 10 items passed, 111 s
           fail placement: 2 changes: g_lane[1].u_lane.place11548 (removed), u_register_block.place10164 (was 31.05 46.44 R0, is 31.104 46.44 R0)

So the included except list is read and merged into the table, escaped
names match, fillers placed again count as no change, and a removed or
moved cell fails ``placement`` unless it is listed.

``make check-eco-grid`` in the same clone passed (135,342 supply shapes of
2 nets, equal), and ``make check-eco-grid-fault`` caught the one added M3
stripe piece (one shape line and the counts line differ). Supply shapes lie
on M1, M2, M5, M6, M8 and M9 and on the vias between them; M7 holds none.

Open at the end of this record
------------------------------

- The base of the repaired RTL is signed off (attempt 6); its own
  ``check-clocks`` fails, as before the repair.
- The ECO revision: no sign-off run since the repair; its edit, its route
  of every net, the ``[frozen]`` table with ``placement`` and
  ``check-eco-grid`` are not yet judged on a real revision.
- ``make views`` ran on this run's base after its sign-off (06:07 to
  06:16, 2 threads, beside the revision's route) and ended without error;
  the integration notes take its clock insertion figures. The revision has
  no views of the repaired RTL.
