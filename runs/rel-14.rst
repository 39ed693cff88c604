Run rel-14: a clean build of the base without the tree's port register moves
===========================================================================

Run rel-13 had met sign-off's port window with the post-route repair's
clock flavour swaps and failed clock slew on one leaf that the tree
stage's port register moves had overloaded. Commit 88db687 removes those
moves. This run built the base again with it, in the same clone as
rel-13, from the scan database onwards: synthesis to scan came from
rel-13's folder (05:07 to 05:27, commit 6fbdb7c; their inputs are the same
in content at 88db687). Stages ran at 8 threads up to the global route and
12 for the routing stages; sign-off ran at 8 threads inside ``make
signoff``. Its first ``make signoff`` (commit 88db687) built the base to GDS
and signed it off, and stopped in the ECO revision's route when the
session ended. A second ``make signoff`` in a fresh clone of commit
5d23487, whose flow files equal 88db687's, found every base stage up to
date by content (``make -q gds`` returned 0), signed the base off again on
the same database with ``--record`` and built the ECO revision (run
rel-14e, below).

Base stages
-----------

========  ====================================================================
ended     stage and figures
========  ====================================================================
08:47     clock tree: the port registers 17.4 ps before to 45.1 ps after the
          register mean of 299.8 ps on the placement estimate (84 beyond 15
          ps); no register moved
09:00     global route: overflow 0 on every layer; after its repair setup
          0.0 ps at SS, hold +10.1 ps at FF
09:51     detailed route: 0 markers after 21 rounds
          (35884 10383 9132 913 194 92 27 20 20 4 1 0 ...)
10:43     route fix: the probe read 17 pins over 310.4 ps at SS on the
          nets of 2 drivers (worst 330.3 ps against 320); one inverter
          sized up, one 47-load net split behind a buffer pair; every net
          routed again, 1 marker left on ``u_coefficient_store/_0821_``
11:37     route clean: one net over its capacitance limit
          (``u_bank_write_crossbar/rotated_data[120]``, 25.3 fF against
          23.04) given a repeater, every net routed again: 0 markers
11:41     post-route repair: nine clock flavour swaps for the port window
          (below), then the resizer's flavour swaps for setup and the
          repair's own passes (3 cells slower for hold, 135 faster for
          setup): 569 cells swapped in all, none moved; 0 pins over their
          slew, capacitance or fanout limits
11:43     final database and GDS
12:14     base sign-off run: SIGNOFF PASS, 29 passed
========  ====================================================================

Port window
-----------

The post-route repair read the late arrivals at SS on the extracted route
(``build/malabo_ftr/12_route_repair_swaps.txt`` lists the swaps):

.. code-block:: text

   Port window pass 0: mean 295.8 ps, 40 of 814 port registers beyond 30.0 ps, worst +42.9 ps
     clkbuf_leaf_36, _39, _20, _18, _19 (core_clk) to BUFx8_ASAP7_75t_SL
     clkbuf_leaf_9_u_slope_ingest/g_entry[1].u_gate.gated_clk to BUFx6f_ASAP7_75t_R
   Port window pass 1: mean 295.7 ps, 14 of 814 port registers beyond 30.0 ps, worst +35.4 ps
     clkbuf_3_4_0, clkbuf_3_5_0, clkbuf_3_2_0 (core_clk) to BUFx12_ASAP7_75t_SL
   Port window pass 2: mean 295.2 ps, 0 of 814 port registers beyond 30.0 ps, worst -28.0 ps

The leaf below ``u_slope_ingest/g_entry[1]``'s gate held early port
registers, so its buffer went one flavour slower.

Base sign-off
-------------

SIGNOFF PASS, 29 passed, 5 not applicable (frozen, antenna, rebuilt,
levels, record), in the first invocation at 12:14 and again with
``--record`` in the second (14:58 to 15:25), with the same figures but for
power (102.899 mW recorded). The mutant check passed in both, with
different verdicts: the second read 29 of 30 caught and 19 of 20 in
control, ``rtl/lane.sv`` line 205 proved equivalent; the first, which ran
beside the ECO revision's edit, read 18 of 20 in control, that mutant
survived and not proved, and three mutants hung under the ``reload`` test
(counted as caught by the sign-off command) that the second caught under
``settings``. What made the runs differ was not traced. Figures of the sign-off run:

=====================  ==========================================================
item                   figure
=====================  ==========================================================
port window            ``core_clk`` 26.6 ps at SS (``u_slope_ingest/entry_word[141]``
                       at 246.2 ps, mean 272.8 ps), 23.1 at TT, 23.0 at FF,
                       against 50; ``fabric_clk`` 3.3 ps against 125; 0 of 814
                       and 0 of 82 port registers over
clock slew             42.0 ps at TT against 60 (a lane store flop), 0 of 6,768
                       clock pins over
setup                  +2.1 ps at SS (``g_lane[0].u_lane/stage5_valid`` to
                       ``store[233]``), +155.3 at TT, +226.9 at FF; shift mode
                       +403.5 at SS
hold                   +3.3 ps at FF, +11.5 at TT, +18.3 at SS
electrical             0 pins over; worst slew 307.1 ps against 320
drop                   VDD 1.74% (12.2 mV), VSS 1.97% (13.8 mV), against 3%
power                  102.9 mW at TT over the workload frame
routing, DRC, LVS      pass; 0 router markers
=====================  ==========================================================

Layout: ``runs/rel-14.png`` (routed and filled, from the final DEF with
``flow/layout_picture.py``).

The base's own checks, in the second invocation: ``check-final`` (79 of
79), ``check-scan-shift`` and ``check-x-reset`` passed; ``check-clocks``
failed as pending ``clock_skew`` says, on placement parasitics: register
skew 109.9 ps at SS (73.5 at FF) against 30, latest sink 372.2 ps against
300, SRAMs up to 33.0 ps (SS) and 42.4 ps (FF) after the register mean;
its port registers -16.0 to +26.2 ps about the mean.

The ECO revision (rel-14e)
--------------------------

The edit ran in the first invocation (11:43 to 11:52), on the base's final
database; the second invocation found it up to date by content and went on
from the ECO route.

======================  ========  ==========================================
stage                   ended     figures
======================  ========  ==========================================
edit                    11:52     164 cells added, 12 removed, 1 moved (165
                                  counted); 3 new flops on 2 leaves
                                  (``clknet_leaf_50_core_clk``,
                                  ``clknet_leaf_57_core_clk``); 472 clock
                                  nets kept; 3 drivers sized up for slew;
                                  setup on the estimate -52.7 ps at SS
ECO route               16:18     75,233 nets routed, 74,130 of them with
                                  their wires dropped; 51 min from the end
                                  of the base's sign-off run, peak 31.0 GB;
                                  0 markers after the tenth round
route fix               17:19     probe: 14 pins over 310.4 ps at SS on the
                                  nets of 3 drivers (worst 351.4 ps); 3
                                  drivers sized up, 19 nets crossing them
                                  routed again; route of every signal net,
                                  0 markers after 14 rounds
route clean             17:20     no marker, no capacitance miss: copied
repair                  17:23     no port window swap (the revision keeps
                                  the base's tree); 71 cells swapped by the
                                  resizer and the repair's passes (3 slower
                                  for hold, 38 faster for setup), 112 in all
route hold              17:26     no endpoint under 2 ps of hold slack at
                                  any corner; the worst setup endpoint at
                                  SS +2.08 ps
                                  (``u_bank_write_crossbar/bank_write_data[116]``),
                                  over the 1.0 ps floor, so nothing sized:
                                  copied
final, GDS              17:27
ECO sign-off run        17:56     SIGNOFF PASS, 30 passed
======================  ========  ==========================================

Markers after each round:

.. code-block:: text

   ECO route   38335 7592 5368 843 365 123 27 19 19 0
   route fix   38544 7470 5420 782 287 102 43 22 17 17 16 15 15 0

ECO sign-off: SIGNOFF PASS, 30 passed, 4 not applicable (antenna, rebuilt,
levels, record), with ``--record``:

=====================  ==========================================================
item                   figure
=====================  ==========================================================
port window            ``core_clk`` 23.6 ps at SS (``u_slope_ingest/entry_word[141]``
                       at 245.6 ps, mean 269.2 ps), 20.5 at TT, 21.6 at FF,
                       against 50; ``fabric_clk`` 2.7 ps against 125; 0 of 814
                       and 0 of 82 port registers over
clock slew             41.6 ps at TT against 60, 0 of 6,771 clock pins over
setup                  +2.1 ps at SS (``u_sequencer/writeback_half`` to
                       ``u_bank_write_crossbar/bank_write_data[116]``), +154.3
                       at TT, +227.3 at FF
hold                   +3.2 ps at FF, +13.4 at TT, +20.8 at SS
electrical             0 pins over; worst slew 296.2 ps at SS against 320, worst
                       load 18.3 fF against 23.04
frozen                 11 of 11 items pass: placement, clock tree, pins, pin
                       order, outline, ports, V7 to M9, with the 16 names of
                       the edit's except list
ECO size               164 added, 1 moved (165 of 300), 12 removed
drop, power            1.97%; 102.9 mW at TT
routing, DRC, LVS      pass; 0 router markers
=====================  ==========================================================

The revision's own checks: ``check-eco-final`` (79 of 79),
``check-eco-grid`` (the supply shapes equal the base's),
``check-eco-clock-wires`` (every clock wire equal to the base's but for the
two joined leaves), ``check-eco-scan-shift`` and ``check-eco-x-reset``
passed; ``check-eco-clocks`` failed with the base's figures (pending
``clock_skew``). ``make signoff`` therefore ended with both revisions
failed on their own clock check alone.

The ECO revision's setup sizing in the route hold stage did not run here,
since the flavour swaps left every endpoint above its floor.

Probe of the route hold stage's setup sizing (rel-14p)
------------------------------------------------------

To run the sizing end to end, the route hold stage ran at 12 threads in a
scratch folder on a copy of rel-14e's repaired route
(``12_route_repair.odb``), from the ECO revision's patched copy of
``flow/``, with one setting changed: ``route_setup_floor`` 3.0 ps in place
of 1.0, so that the endpoints between +2.08 and +2.87 ps counted as misses.
A first attempt stopped at the route because the scratch folder lacked the
revision's ``clock_leaves.txt``; with it copied, the stage ran through
(18:13 to 18:28):

.. code-block:: text

   5 endpoints under 3.0 ps of setup slack at SS; the resizer sized 15 cells
   legalized with every other cell locked: 0.2 um in all, 0.1 um at most
   Routing again 40 nets ... After this route: 0 markers, 0 antenna violations, 0 nets without wires
   markers after each round: 107 3 3 0
   Kept the edits' route (15 cells sized, 0 buffers, 40 nets); wrote 12_route_hold.odb

The resizer's own estimate after sizing (wires of the sized cells
estimated) was +9.0 to +29.6 ps at the five endpoints. The stage was then
run again with the floor at 1.0 ps on the result, as its own timing: its
extracted probe at SS, TT and FF in both modes listed no endpoint under 2
ps of hold slack, and the five endpoints at SS at +7.9 to +37.0 ps of setup
slack (``u_bank_write_crossbar/bank_write_data[116]`` from +2.08 to
+36.97 ps); the worst setup endpoint of the func mode at SS was then
``g_lane[0].u_lane/store[540]`` at +3.29 ps. No sign-off run and no
``make eco-except`` ran on this database; the sized cells moved by up to
0.1 um, so the revision's ``[frozen]`` placement item would need them in
its except list, which ``flow/eco_except.tcl`` writes from the route
before and after the stage.
