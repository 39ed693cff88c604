Run pd-1: lower placement density and a fanout limit, to the detailed route
===========================================================================

An experiment on branch ``exp-pd1`` of commit 9893193 in a scratch clone,
at 8 threads to the global route and 12 for the detailed route: the
placement's target density from 0.60 to 0.55 (``place_density``), and
``set_max_fanout 24`` ahead of the placement repair's ``repair_design``
(as in run fanout-1). The stages from global placement on were rebuilt on
close-1's power grid database (the same synthesis, floorplan and grid).

Why
---

* The router's last markers in every run since close-1 sit in lane 0's
  densest windows (close-1's global route: up to 477 signal pins in a
  5 um window against a mean of 247, 40 windows over 400). Moving cells
  inside those windows after placement did not spread them (runs gr-7 and
  clear-1); the target density of global placement bounds them where they
  form.
* The route fix's load splitting of nets with up to 101 loads, which
  close-4 needed for slew, adds buffers and rerouting where the route is
  already dense and took 2 h of routing in fix-6. A fanout limit at
  placement splits such nets before the route.

Global route
------------

====================================  ==============  ==============
figure                                close-1         pd-1
====================================  ==============  ==============
fanout misses at placement repair     --              778 (1,258
                                                      buffers in 780
                                                      nets)
worst 5 um window at placement        435 pins        406 pins
worst 5 um window at global route     477 pins        443 pins
windows over 400 pins, global route   40              13
mean pins per window, global route    247             246
global route demand (all layers)      1,407,608       1,482,802
global route overflow                 0               0
first global route, setup WNS at SS   -19.7 ps        -21.5 ps
after global route repair, setup SS   +1.9 ps         +0.2 ps
after global route repair, hold FF    +10.3 ps        +9.9 ps
cells after global route              73,560          75,762
cell area after global route (um2)    9,217.2         9,404.3
====================================  ==============  ==============

The stages from global placement to the global route took 62 minutes,
the first 12 of them beside run clear-1's route.

The worst windows are no longer lane 0's coefficient fork (x 120 to
125 um, y 65 to 70 um, 477 pins in close-1) but spread over both lanes
and the write crossbar. The densest now is x 110 to 115 um, y 65 to
70 um (443 pins).

Detailed route
--------------

``make route`` at 12 threads (the flow's ``ROUTE_THREADS``); for part of
the time two ECO edit sessions and the ECO revision's release run, which
was stopped for memory, ran beside it. Markers after each round:

.. code-block:: text

   pd-1     35524 10026 9341 863 166 45 22 18 18 0
   close-1  36675 11687 10794 1430 370 260 142 124 83 55 27 19 19 8 8 8 5 5 5 1 1
   rel-5    36163 12102 11169 1551 510 335 206 117 74 41 33 10 6 5 5 5 0

   The detailed route left 0 markers after round 20
   Antenna repair took 0 rounds, 0 pin and 0 net violations

The router stops at the first round without a marker, here the tenth
(round 9); the log's line names the bound, 20. The route took 1 h 21 min
(18:46 to 20:07), against close-1's 2 h 23 min.

Route fix
---------

The route fix stage's probe on the extracted route, before any repair:

=======  ================  =========================  =========
corner   worst slew (ps)   pins over 310.4 ps         drivers
=======  ================  =========================  =========
SS       352.5             17                         2
TT       291.4             0                          0
FF       290.3             0                          0
=======  ================  =========================  =========

(close-1's route: six nets, five of them split behind 22 buffers.) Both
drivers were sized up one step, none split: the lane 1 flop
``store[691]`` (``SDFHx1`` to ``SDFHx2``) and the lane 0 fanout buffer
``fanout13505`` (``BUFx2`` to ``BUFx3``), and their 7 nets and the 15
nets whose wires cross them, 22 in all, were routed again.

End
---

The route fix's route had left 493 markers after its first round (round
0) and was in its second when the machine that held the run's build was
replaced. The run's databases were lost with it, so pd-1 has no route
repair, final database or sign-off of its own. Its flow is the flow of
commit 732ce2e on, and run rel-6 (``make signoff`` from a clean clone)
builds it again from synthesis.
