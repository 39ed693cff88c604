Run close-1: hold margin on the inputs, slew margin at global route
==================================================================

Run rel-5's clone brought forward: its clock tree database (``10_cts.odb``,
from ``make signoff`` of commit bbea734) was copied into a fresh clone of
commit 37f4132, and ``make signoff-base`` ran from the global route stage on
(global route at 8 threads, detailed route and post-route repair at 12).
The stages before the global route were not run again; their scripts and
settings are unchanged since bbea734 except for the two settings below,
which only the global route stage reads, and the file dates were set so that
make took them as built. It is therefore not the uninterrupted sign-off run
from a clean checkout that counts.

Changes against rel-5
---------------------

- Hold repair at global route sets the inputs' minimum budget to -30 ps
  (``port_hold_margin``) against the mean register arrival, scan inputs
  included, then puts it back to the specification's 0 ps. Run rel-5's
  route had taken the slope inputs from at least +10.1 ps at FF on the
  global route's wires to -14.5 ps at sign-off.
- Slew and capacitance repair at global route at a 20% margin
  (``route_repair_margin``, 10% in rel-5).

Figures
-------

=========================================  ===============  ===============
figure                                     rel-5            close-1
=========================================  ===============  ===============
slew misses repaired at global route       7 nets, 8        14 nets, 26
                                           buffers          buffers
hold endpoints found at global route       --               582 (budget
                                                            tightened)
cells after global route                   72,408           73,560
global route overflow                      0                0
setup / hold after global route, SS / FF   +1.9 / +10.1 ps  +1.9 / +10.3 ps
router rounds, markers after them          17, 0            21, 1
detailed route time, peak memory           134 min,         143 min,
                                           30.4 GB          30.3 GB
extracted route before repair, setup SS    -164.9 ps        -152.9 ps
  setup TNS at SS                          -34,397.8 ps     -29,562.2 ps
  hold at FF                               -13.8 ps         +1.7 ps
  pins over the slew limit                 103              86
flavour swaps of the post-route repair     664              530
after repair, setup at SS                  0.0 ps           -0.009 ps
                                                            (1 endpoint)
  hold at FF                               -13.8 ps         +2.4 ps
  pins over the slew limit                 70               22 (one net)
=========================================  ===============  ===============

The post-route repair's swaps were 525 by the resizer for setup, 4 drivers
faster for slew and 1 cell slower for hold. The one net left over the slew
limit is the lane 0 net driven by ``g_lane[0].u_lane/place6681``, whose
driver is already SL. The one setup endpoint left is
``g_lane[1].u_lane/stage2_addend[18]``, from
``g_lane[1].u_lane/issue_count[1]``, on a path that still held R and L cells
(``AO221x1``, ``OA211x2`` and ``OR3x1`` in R, three buffers in L) when the
resizer's swaps stopped.

The router's last marker is an M3 metal spacing between
``g_lane[0].u_lane/_19912_`` and VSS at (122.925, 63.180) um, in the lane 0
area where the routes are densest (the hotspot of rel-5's record). The
markers after each round were 36,675, 11,687, 10,794, 1,430, 370, 260, 142,
124, 83, 55, 27, 19, 19, 8, 8, 8, 5, 5, 5, 1 and 1.

Own checks and sign-off
-----------------------

``check-final`` passed 79 of 79 items, ``check-scan-shift`` passed all eight
chains and ``check-x-reset`` passed. ``check-clocks`` failed as in rel-5, on
the same tree (register skew 120.1 ps at SS and 82.1 ps at FF, latest sink
373.4 ps, SRAMs up to 40.2 ps after the register mean at FF).

``signoff run signoff/malabo_ftr.toml --record``: **SIGNOFF FAIL**, 25
passed; failed: routing; open: slack, electrical.

.. code-block:: text

   routing     rules/Metal_Spacing/M3 fail: 1, VSS and g_lane[0].u_lane/_19912_ at 122.925 63.180 um
   slack       setup/func/SS fail: -9e-06 ns, g_lane[1].u_lane/issue_count[1]$_SDFFE_PP0P_/QN to
               g_lane[1].u_lane/stage2_addend[18]$_DFF_P_/D; 1 of 14619 endpoints miss
               hold/func/FF  pass: 0.002448 ns;  hold/func/TT pass: 0.009948 ns;  hold/func/SS pass: 0.013678 ns
               shift mode: setup and hold pass at SS, TT and FF
   electrical  slew/func/FF and slew/shift/FF fail: 22 pins over, worst g_lane[0].u_lane/place7825/A 0.331 ns
               slew at SS and TT pass (worst 0.3171 and 0.3157 ns)
   drc         pass (258 rules);  lvs pass;  clocks 16 of 16;  ir VDD 1.84%, VSS 1.96%;  power 102.2 mW at TT

So the input margin closed hold at every corner and mode (rel-5: -14.5 ps
at FF on 245 endpoints, -9.9 ps at TT, -0.3 ps in shift mode at SS), and the
slew margin took the slew misses from 56 pins on three nets at SS to 22 pins
on one net at FF. What is left is one router marker, one setup endpoint at
-0.009 ps and one slew net, which the route fix stage and the setup flavour
pass of commits fbae39b to 35ef43e address (run close-2).

Not run here: the ECO revision, whose flow was started on this base and
stopped at its first step so that its route would not run beside the route
fix of close-2; the views.
