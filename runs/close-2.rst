Run close-2: the route fix stage and the setup flavour pass on close-1's route
==============================================================================

Run close-1's detailed route (its ``12_route.odb``, renamed to the route
stage's new output ``12_route_raw.odb``) in a fresh clone, brought forward
commit by commit from fbae39b to 11e5d0c as the stage's faults were found,
and ``make signoff-base`` from the route fix stage on, at 12 threads for the
route fix and the post-route repair. The file dates were set so that make
took the stages up to the detailed route as built. Like close-1 it is not the
uninterrupted sign-off run from a clean checkout that counts.

Attempts
--------

==========  ==================================================================
commit      what happened
==========  ==================================================================
fbae39b     the probe found 59 pins over the slew limit at SS on the nets of
            4 drivers; the edit session stopped: ``slew driver
            g_lane[1].u_lane/place8872 is not in the database``, since the
            database holds the name with escaped brackets (9d287cb mends it)
9d287cb     the scan flop ``u_coefficient_store/coefficient_read_data[30]``
            was sized up and its clock leaf kept its wires, which would have
            left the larger flop's clock pin open; stopped before the route
            ended (35ef43e routes every net of a resized cell again)
35ef43e     4 drivers sized up one step, 12 nets rerouted (the clock leaf
            ``clknet_leaf_27_core_clk`` among them); post-route repair with
            the setup flavour pass that read the path backwards and swapped
            9 launch-clock buffers; stopped at the own checks
11e5d0c     post-route repair again on 35ef43e's route fix, with the mended
            setup pass; final stage, own checks and sign-off
==========  ==================================================================

Route fix (35ef43e)
-------------------

.. code-block:: text

   Probe: 59 pins over the slew limit at SS, on the nets of 4 drivers
   The detailed route left 1 markers, on nets: VSS {g_lane\[0\].u_lane/_19912_}
   Sized g_lane[1].u_lane/place8872 from BUFx5_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
   Sized u_coefficient_store/coefficient_read_data[30]$_SDFFE_PP0P_ from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L
   Sized g_lane[1].u_lane/place8462 from BUFx6f_ASAP7_75t_L to BUFx8_ASAP7_75t_L
   Sized g_lane[0].u_lane/place6681 from BUFx6f_ASAP7_75t_L to BUFx8_ASAP7_75t_L
   Routing 12 nets without wires; every other net keeps its wires
   After the route fix: 1 markers

The router's markers after each of its 21 rounds were 360, 27, 17, 17 and
then 1 in every later round: an M3 short between ``g_lane[0].u_lane/_19912_``
and VSS at (122.976, 63.163) um, 50 nm from close-1's spacing marker on the
same two nets. Round 0 took 15.8 min and round 1 12.8 min, the rest under 3
min each, at about 28 GB.

Post-route repair (11e5d0c)
---------------------------

=========================================  ===============  ===============
figure                                     close-1          close-2
=========================================  ===============  ===============
extracted route before repair, setup SS    -152.9 ps        -152.1 ps
  hold at FF                               +1.7 ps          +1.7 ps
  pins over the slew limit                 86               67
resizer's flavour swaps for setup          525              486
slew swaps, drivers left already SL        4, 1             3, 2
hold swaps                                 1                1
setup flavour pass (to +2 ps)              --               80 cells in
                                                            2 passes
after repair, setup at SS                  -0.009 ps        +2.0 ps
  hold at FF                               +2.4 ps          +2.4 ps
  pins over the slew limit                 22 (one net)     44 (two nets)
=========================================  ===============  ===============

The setup figure after repair is from a fresh OpenROAD session on the
repaired database and the stage's SPEF at SS: the repair session's own
summary read -941.5 ps at SS and -703.9 ps at FF after its swaps, while its
report of the five worst paths of each group began at +2.0 ps, so the
session's incremental timing after the swaps is not to be trusted, and the
figure above replaces it.

One step of sizing did not bring the two long lane nets under the slew limit:
``g_lane[1].u_lane/net8872`` (88 loads) and ``g_lane[0].u_lane/net6681``,
now driven by an SL ``BUFx6f`` and ``BUFx8``, still read up to 331 ps, so 44
pins are over the limit against close-1's 22. A probe of the fixed route
(run fix-3's first session) asked for ``BUFx8`` and ``BUFx10`` there.

Marker neighbourhood (run fix-3)
--------------------------------

The route fix of commit 11e5d0c, which also reroutes the signal nets of the
cells within 1 um of a marker, ran in a scratch folder on close-2's fixed
route: it sized the two drivers one more step and dropped the wires of 81
nets (76 of them around the marker). Its route's rounds left 181, 4 and
then no marker, but the route session had guides for only 5 of the 81 nets
("Routing 5 nets without wires"): the 76 neighbours, whose pins had not
changed, were not routed globally again by the edit and had no guide, so
the router left them **without wires** and reported no marker for them.
A count of the signal nets without wires on the database found the 76. So
fix-3 did not clear the marker; it opened 76 nets. Commit 8afcc00 reads the
global route's own guides ahead of the edit's, stops on a net without wires
and without a guide, and stops after the route on any net left without
wires (run fix-4).

Own checks and sign-off
-----------------------

``check-final`` (79 of 79), ``check-scan-shift`` (all eight chains) and
``check-x-reset`` passed; ``check-clocks`` failed as on close-1's tree.

``signoff run signoff/malabo_ftr.toml --record``: **SIGNOFF FAIL**, 24
passed; failed: lvs, slack; open: routing, electrical.

.. code-block:: text

   slack       pending/* fail: nothing fails under the pending row malabo_ftr:slack: remove the row
               setup/func/SS  pass: 0.002005 ns;  setup/func/TT 0.16663;  setup/func/FF 0.23684
               hold/func/SS   pass: 0.013628 ns;  hold/func/TT  0.009952; hold/func/FF  0.002448
               shift mode: setup and hold pass at SS, TT and FF
   lvs         shorts fail: 1 shorts: VSS to g_lane[0].u_lane/_19912_;  opens pass: 0 of 74809 nets open
   routing     rules/Short/M3 and shorts fail: VSS and g_lane[0].u_lane/_19912_ at 122.985 63.180 um
   electrical  slew/func/SS fail: 22 pins over, worst g_lane[1].u_lane/_29384_/C 0.3261 ns
               slew/func/FF fail: 36 pins over, worst g_lane[0].u_lane/place7825/A 0.331 ns
   drc         pass (258 rules);  clocks 16 of 16;  ir VDD 1.84%, VSS 1.96%;  power 102.2 mW at TT

So **setup and hold pass at every corner and in both modes**: slack fails
only because its pending row no longer has a miss under it. The router's
last marker is the one LVS short. The resized cells, the scan flop's new
clock pin among them, left no open. Slew stays over the limit on the two long
lane nets. ``runs/signoff.csv`` holds this run's recorded figures.

Marker neighbourhood again (run fix-4)
--------------------------------------

The same second pass with commits 8afcc00 and 38ef7fb, on a copy of
close-2's fixed route. Its first attempt stopped before routing on the new
check: ``76 nets without wires have no guide``, since a second
``read_guides`` replaced the first. With the two guide files merged by net
(73,257 nets, 12 of them from the edit) the route session routed all 81
nets. The router's markers after each round were 1,852, 380, 279, 207, 186,
159, 155, 125, 110, 105, 100, 95, 64, 56, 56, 56, 29, 29, 29, 28 and 23
(rounds 0 to 20): **23 markers** left, against the single marker that
close-2's first pass left. The stage's check after the route found no net
without wires. The post-route repair and sign-off were not run on it.
Ripping up the 76 neighbours in the densest lane 0 area gives the router
more to place there than it can settle, so the neighbourhood reroute is no
cure for this marker. The square around it (x 120 to 140 um, y 60 to 80 um)
held rel-4's last 35 markers and the most cell pins of any 10 um window
(rel-5's record), so its pin density is a placement matter.

