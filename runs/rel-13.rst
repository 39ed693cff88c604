Run rel-13: a clean build of 6fbdb7c, the port window and the ECO's setup
========================================================================

A clean checkout of commit 6fbdb7c had failed ``make signoff`` on three
items outside the pending list: sign-off's ``clocks`` port window on the
base (``u_layer_egress/last_beat_sent`` 55.4 ps after the ``core_clk``
register mean at SS, against 50; 3 of 814 port registers over), the same
window on the ECO revision (52.6 ps), and setup at SS on the ECO revision
(-15.4 ps, ``g_lane[1].u_lane/issue_count[4]`` to
``g_lane[1].u_lane/stage2_coefficient[26]``, 4 of 14,687 endpoints). That
run's logs and databases were not seen here; only those lines were.

This run built the base again from an empty build folder, in a fresh clone,
at 8 threads up to the global route and 12 for the routing stages, and was
moved forward between stages as the tree stage and the post-route repair
were changed. Sign-off ran at 8 threads without ``--record`` of its own,
inside ``make signoff``.

Timeline
--------

========  ==========  ====================================================
time      commit      what ran
========  ==========  ====================================================
05:07     6fbdb7c     ``make global-route`` from an empty folder:
                      synthesis (72,384 cells) to the scan database at
                      05:27, stopped as the tree stage began
05:29     6b6cdad     ``make signoff``: the tree stage moved each port
                      register more than 10 ps from the mean to a leaf
                      nearer it, before the SRAM buffers were hung; the
                      spread went from -16.9 to +10.1 ps to -9.5 to +20.4
                      ps (78 moved), and the run was stopped in the tree's
                      repair session
05:34     d5a7c26     the tree stage reports the port registers only:
                      -17.4 to +45.1 ps once the SRAM buffers were hung and
                      legalized (the ungated branch from 306.7 to 330.4 ps
                      on average, the mean 299.8 ps); stopped in the
                      global route
05:45     c4f462f     the port registers more than 15 ps from the mean
                      tried on leaves of their branch after the SRAM
                      buffers, kept on the best: 89 moved, -8.6 to +42.4
                      ps; tree 05:54, global route 06:05 (overflow 0,
                      setup +0.1 ps at SS, hold +10.1 ps at FF), detailed
                      route 06:52 (0 markers after ten rounds:
                      35310 10138 9405 849 176 52 9 7 7 0)
07:10     b37224d     moved forward during the route fix, before the
                      post-route repair ran: the repair's clock flavour
                      swaps for the port window
07:48                 route fix: 43 pins over 310.4 ps at SS on the nets
                      of 2 drivers (worst 322.1 ps), both split, every
                      net routed again, 0 markers after twelve rounds
07:54                 route clean (nothing to clean), repair, 07:56 GDS
08:27                 base sign-off: SIGNOFF FAIL, 28 passed, ``clocks``
                      failed
08:35                 stopped during the ECO revision's route, once the
                      cause of the failure was found
========  ==========  ====================================================

Port window
-----------

The post-route repair read the late arrivals at SS on the extracted route
and swapped nine clock buffers, L to SL:

.. code-block:: text

   Port window pass 0: mean 298.3 ps, 39 of 814 port registers beyond 30.0 ps, worst +48.5 ps
     clkbuf_leaf_50_core_clk, _36_, _20_, _18_, _17_, _19_, _12_ to BUFx8_ASAP7_75t_SL
   Port window pass 1: mean 298.2 ps, 39 of 814 port registers beyond 30.0 ps, worst +39.8 ps
     clkbuf_3_4_0_core_clk, clkbuf_3_2_0_core_clk to BUFx12_ASAP7_75t_SL
   Port window pass 2: mean 297.9 ps, 0 of 814 port registers beyond 30.0 ps, worst +28.9 ps

Sign-off's port window then passed at every corner in both modes:
``core_clk`` 29.1 ps at SS (``u_layer_egress/last_beat_sent`` at 304.4 ps,
mean 275.3 ps), 26.8 at TT, 27.4 at FF, all against 50; ``fabric_clk``
3.2 ps against 125.

Clock slew
----------

The ``clocks`` check failed on its clock slew item at TT in both modes:
72.6 ps against 60 at ``u_slope_ingest/entry_word[141]``, 26 of 6,768 clock
pins over. All 26 are on one leaf,
``clknet_leaf_4_u_slope_ingest/g_entry[1].u_gate.gated_clk``, which the
tree stage's moves had given 32 sinks (the builder clusters at most 20). A
session at TT on the final database with sign-off's SPEF read its worst pin
at 72.6 ps with its ``BUFx8`` L driver, 69.8 with SL, 66.1 with ``BUFx12``
L, 64.3 with ``BUFx12`` SL and 61.3 with ``BUFx16f`` SL: the routed wire,
not the driver, sets the slew, so no post-route swap mends it. The moves
had gained little for the port window (+45.1 to +42.4 ps on the placement
estimate), which the repair's swaps meet on their own, so commit 88db687
removes them and run rel-14 builds the base again from the tree.

Everything else passed: setup +2.1 ps at SS, hold +2.2 ps at FF, routing,
DRC, LVS, electrical, drop 1.97%, power 102.9 mW at TT. The own checks:
``check-final``, ``check-scan-shift`` and ``check-x-reset`` passed;
``check-clocks`` failed as pending ``clock_skew`` says (register skew 109.3
ps, latest sink 371.6 ps, on placement parasitics).

The ECO revision
----------------

Its edit ran beside the base's sign-off run and its route had started when
the run was stopped, so this run says nothing about the ECO revision's
setup or its route hold stage's new sizing. That stage's sizing session
was probed on this run's detailed route (before any repair), in a scratch
folder with the floor set to -64 ps: the 7 endpoints under it, from -101.5
to -64.3 ps, had 28 combinational cells sized up by the resizer in 85 s
(estimates after sizing +40.2 to -30.9 ps), the edit session legalized
them with every other cell locked (3.3 um in all, 0.8 um at most) and
listed 62 nets to route; the route itself was not run there.
