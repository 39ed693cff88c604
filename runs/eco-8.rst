Run eco-8: the ECO revision on run rel-6's base
===============================================

The ECO revision's stages on run rel-6's final database, in rel-6's clone
(commit 54a2313, with later commits' ``flow/eco_route.tcl`` copied in, as
each attempt says), stage by stage, while run rel-8 went on beside it.
Each routing stage took rel-8's route lock, so that no two detailed routes
and no route beside a sign-off run shared the machine.

Edit
----

``make eco`` (commit dbb7e15's edit, 4 threads): 97 changed endpoints, 3
new registers; 147 cells added, 13 removed, none moved; 5 drivers sized
up for slew before the route (target 208 ps on the placement estimate,
two passes); no hold buffer; 1,068 nets whose wires cross the new or sized
cells and the edit's own nets, 1,341 in all, marked for the route. Setup
at SS on placement estimates -6.8 ps before the edit and -11.9 ps after
(the base's routed figure at sign-off is +2.1 ps), hold at FF +4.9 ps.

Route, first attempt (commit 54a2313)
-------------------------------------

The route of 1,386 nets without wires stopped in its first round with
``DRT-1231`` on the scan enable pin ``g_lane[0].u_lane/store[192]/SE``,
whose net (``net15208``, 14 pins) kept its base wires. The stage read no
``DRT-1231`` line from its log file, which is written late, dropped no
wire and stopped. Commit f004264 reads the router's own output instead.

Route, second attempt (commit f004264's route script)
-----------------------------------------------------

The stage found the pin, dropped ``net15208``'s wires and routed again:

.. code-block:: text

   26559 11869 11188 10303 10161 10139 10127 10113 10104 10102 10094
   10094 10094 10094 10093 10093 10093 10093 10093 10093 10093

10,093 markers after round 20 (4,955 shorts, 3,545 EOL keep-outs, 555
metal spacing, 547 EOL spacing, 384 cut spacing, 106 cut shorts), and the
stage stopped on ``net15208`` left without wires: its guide had been
cleared with those of every net that kept its wires. The markers' cause
was not traced; the likely one, not checked, is that the stopped first
route's wires on the ECO's nets stayed in place under the second route.
Commit d4a0044 starts the retry from the edit's state (every net to be
routed loses any wires that the stopped route left, and the guides are
read again), which mends the first cause and rules out the second.

Route, third attempt (commit 4a22123's route script)
----------------------------------------------------

Queued on rel-8's route lock behind rel-8's base sign-off run, it started
at 01:39. It stopped on the same ``DRT-1231``, found the pin, destroyed no
wire of a stopped route (there was none: the stopped route had left no
wires on the ECO's nets), read the guides again and routed 1,387 nets:

.. code-block:: text

   26635 11835 11179 10306 10149 10118 10103 10096 10096 10096 10093
   10093 10093 10093 10092 10092 10092 10092 10092 10092 10092

So the retry is mended (no net left without wires, ``12_route_raw.odb``
written at 02:14 with 10,092 markers and no antenna violation), but the
route itself does not converge. Of the 4,570 nets in the second attempt's
markers, 944 are the ECO's own and 3,626 base nets whose wires stay fixed.
The reading of that count, not traced further: the ECO's nets, now settled
in the denser centre band, find no legal path past the base's fixed wires
there, and the router may not move those.
The base's route fix stage, which routes again the nets of the router's
last markers with their guides, then ran on this route.

Route fix (the base's stage on the ECO's route)
-----------------------------------------------

``make eco-gds`` ran the base's route fix stage on that route, at 02:14.
Its probe on the extracted route found 7 pins over 310.4 ps at SS (worst
436.0 ps), 2 at TT and 2 at FF, on 4 drivers: it sized up the new
``zero_write`` flop (``SDFHx3`` to ``SDFHx4``, the enable's 96 loads),
``eco_cell_115`` and ``u_sequencer/_1380_``, and found no larger size for
``eco_cell_116`` (``XNOR2x2``, one load), whose miss stays. It then dropped
the wires of 16,821 nets, those of the 10,092 markers, the 12,327 nets
whose wires pass within 0.2 um of a marker and the 5 that cross a resized
cell, and routed them again on their merged guides. Markers after each
round, as far as the log showed at 03:22:

.. code-block:: text

   69096 10652 6640 2030 1027 617 483
