Run fix-6: the route fix stage of commit 7b9e58d on close-1's route
===================================================================

The route fix stage of commit 7b9e58d run alone, at 12 threads, on run
close-1's detailed route (``12_route_raw.odb``, one M3 spacing marker to
VSS), in the scratch clone of run fix-5. The stages before it are close-1's
(run rel-5's clock tree, commit 37f4132's global and detailed route); the
repair, final and sign-off stages that follow are recorded as run close-4.

Probe and edit as in run fix-5 (six nets near or over the slew limit; five
split behind 22 BUFx12f buffers, one flop sized up). Then, new in this
commit:

* 354 nets whose wires on M1 to M3 crossed a new or resized cell (with
  50 nm around it) were routed again, so that the router could move them
  off the new pins;
* 28 signal nets whose wires passed within 0.2 um of the marker were
  routed again with the marked net, all 29 in guides grown by 1.14 um.

415 nets were routed, every other net keeping its wires. Markers after
each of the 21 rounds:

.. code-block:: text

   8993 1157 751 228 170 116 110 106 98 97 58 47 47 11 11 11 6 6 5 5 5

The route took 2 h 4 min (peak 31.3 GB), against 57 min for fix-5's 33
nets. Left, all in lane 0 within 4 um of the old marker:

* three M2 shorts of ``g_lane[0].u_lane/_18285_`` (one of the 28
  neighbours) with ``_02957_``, ``net8637`` and ``_01247_`` at y 65.65 um,
  x 119.4 to 120.9 um;
* an M3 short between ``_19912_`` and ``_20847_`` at (121.03, 62.88) um;
* an M3 short between ``net8226`` and VSS at (122.94, 60.46) um, on the same
  column of VSS via stacks under the M9 strap as the old marker.

The new buffers' pins routed clean: none of the five shorts of run fix-5
came back. The old marker moved but did not go: the nets around it were
pushed into their neighbours. That area holds the tile's densest 5 um
windows (476 cell pins in x 120 to 125 um, y 65 to 70 um, against a mean of
247), and 23 of the 32 buffers there are placement repair buffers
(``place95xx``) on two-load nets of the coefficient broadcast
(``coefficients[N]``, 30 to 45 um spans), which sit at nearly the same
place on their way from the coefficient staging to the two lanes. Its
cause is the placement there, not the route.
