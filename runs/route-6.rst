Run route-6: repair on the routed parasitics, stopped
=====================================================

This run rebuilt the flow from the floorplan at commit 22c6222 on 8 threads,
with the density back at 0.60 and incremental routing started after each
repair, as the platform's flow does. Its placement and tree equal those of
run ``route-2`` (80,412 cells, setup -0.7 ps and hold +10.0 ps after the
tree), and its power grid is that of run ``grid-2``.

The first global route took 11 min 1 s and overflowed by 6,674, against
7,402 for the same tree on the older grid (run ``route-4``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              744626        380629           51.12%             5 /  1 / 968
   M3              730487        434952           59.54%             1 /  4 / 479
   M4              725277        345905           47.69%             5 /  1 / 2993
   M5              632285        253939           40.16%             1 /  5 / 194
   M6              705418        336153           47.65%             6 /  1 / 1958
   M7              277847         64129           23.08%             1 /  3 / 82

Setup at SS was then -495.2 ps and hold at FF -92.6 ps. The worst path runs
from a lane's issue counter to its ``stage2_data`` register, and 524 ps of it
is one AO32 driving 63.9 fF. That net runs from the lane's logic beside the
banks (87.5, 35.1 um) to a cell of the same lane placed in the west
coefficient channel (66.8, 115.8 um), 80 um further north. The placer pulled
lane cells into the coefficient channels, next to the coefficient read
registers that feed them.

``repair_design`` on the routed parasitics then ran for over 40 minutes and
had resized, buffered or cloned 440 of 81,852 nets when the run was stopped.
From commit ff012a0 the stage repairs only setup and hold after global
route.

Run route-7
-----------

Run ``route-7`` repeated the stage on this tree database with that script on
4 threads. Setup repair took the SS WNS from -495.2 to -169.4 ps (134
endpoints left), adding 297 buffers and resizing 4,325 cells, in about 12
minutes. Hold repair then stood at -74.3 ps on the shift path into
``g_lane[1].u_lane/store[494]`` for over 20 minutes while its TNS fell
slowly, and the run was stopped, because the clean-checkout run ``pass-1``
had reached the same stage with better figures.
