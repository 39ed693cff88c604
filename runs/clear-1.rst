Run clear-1: moving the cells beside the route fix's last markers, not kept
===========================================================================

A clear round after the route fix (commit e90b8ac, ``ROUTE_FIX_MODE=clear``
of ``flow/route_fix.tcl``), run alone at 12 threads on run close-4's route
fix database (``12_route.odb`` of run fix-6, five shorts in lane 0) in a
scratch clone. Commit 9893193 takes the round out again.

What the round did
------------------

The combinational cells within 1 um of each of the five markers (flops and
cells on clock nets excluded) got two sites of padding on each side and
were legalized with every other cell locked. The aim was the pin density
where the markers sit: in 4 um windows over x 116 to 124 um, y 60 to
68 um, 58 to 65% of the area is cells and up to 306 signal pins stand,
against about 41 to 52% and 200 to 250 pins around them.

.. code-block:: text

   Moved 55 of the 89 cells within 1.0 um of the markers
   total displacement 21.7 u, max displacement 1.1 u
   Routing again 166 nets whose wires cross the moved cells, 1 clock nets among them
   Routing again 64 signal nets whose wires pass within 0.2 um of a marker
   Dropped the wires of 372 nets

Of the 54 moves that the log lists one by one, 8 were coefficient-broadcast
buffers (``place9429`` to ``place9642``), 5 coefficient staging inverters
and 41 lane 0 cells.

Router markers after each round
-------------------------------

========  =====  =====  =====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
run       0      1      2      3     4     5     6     7     8     9     10    11    12
========  =====  =====  =====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
fix-6     8,993  1,157  751    228   170   116   110   106   98    97    58    47    47
clear-1   9,523  1,690  1,216  737   599   499   403   314   282   280   276   265   224
========  =====  =====  =====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The rounds after the eighth took 10 to 15 minutes each. With 224 markers
after round 12, against fix-6's 47 and its final 5, the run was stopped
there (1 h 10 min into the route) and the round was dropped.

Reading
-------

Padding inside the crowded spot moves each cell by a site or two among
neighbours that are just as crowded, as the padding of run gr-7 did at the
global route, and every moved cell brings its nets and the nets that
cross it back to the router. The local moves add work where the router is
already short of tracks. What is left to try is the density of that spot
before the route: the placement's target density and the buffering of
the coefficient broadcast (run pd-1).
