Run fix-5: the route fix stage with load splitting, on close-1's route
=====================================================================

The route fix stage of the working tree that became commit 7b9e58d (before
its last two changes: rerouting the nets whose wires cross new cells, and
the marker's neighbours) run alone, at 12 threads, on run close-1's
detailed route (``12_route_raw.odb``, one M3 spacing marker to VSS) in a
scratch clone. It is a stage run, not a sign-off.

Probe, one session a corner, nets with a pin over 310.4 ps (3% under the
320 ps limit) on the flow's extraction of the raw route:

=======  ==========  =====================  =======
corner   worst (ps)  pins over 310.4 ps     drivers
=======  ==========  =====================  =======
SS       330.88      75                     5
TT       317.61      31                     2
FF       332.03      78                     3
=======  ==========  =====================  =======

Six drivers in all. The FF probe found ``g_lane[0].u_lane/net7826`` (101
loads on a BUFx24), which close-2's SS-only probe had not listed and whose
pins failed close-2's sign-off at FF (331 ps).

Edit: five nets split behind 22 BUFx12f buffers (groups of 12 to 22 loads:
``g_lane[1].u_lane/net8872`` 87 loads in 4, ``g_lane[1].u_lane/net8462`` 53
in 4, ``g_lane[0].u_lane/net6681`` 25 in 2, ``g_lane[0].u_lane/net7826`` 101
in 8, ``u_bank_write_crossbar/net8818`` 86 in 4), one flop sized from SDFHx1
to SDFHx2; legalization moved the new cells 0.9 um at most. The wires of 33
nets were dropped; the marked net was routed in a guide grown by 1.14 um.

Route: markers after each round 663, 126, 64, 39, 31, 28, 28, 6, then 6 to
the end (56 min 33 s, peak 30.3 GB). Left:

* five M2 shorts at the new buffers' pins, each between a new or split net
  and a net that kept its wires (for example ``route_fix_split_net_18`` and
  ``u_bank_write_crossbar/net11156`` at (153.56, 73.48) um). A net that
  keeps its wires has no guide in the route session, so the router cannot
  move it off a new cell. Commit 7b9e58d routes such nets again.
* the M3 short between ``g_lane[0].u_lane/_19912_`` and VSS at
  (122.976, 63.163) um, in the same place as after close-2's route fix,
  although the net's guide had grown. The net crosses the VSS rail there
  with an M3 jog, on a track that the M2-to-M8 via stack under the M9 VSS
  strap covers; 45 nets have wires within 0.3 um of it. Commit 7b9e58d
  routes the nets whose wires pass within 0.2 um of a marker again with it.

The database was not carried further.
