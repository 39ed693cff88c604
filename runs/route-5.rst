Run route-5: lower placement density, stopped in repair
=======================================================

This run rebuilt the flow from the floorplan at commit 570fe6a, with the
placement density target lowered from 0.60 to 0.50, the router's layer
adjustment at the platform's 0.25, M6 given its full capacity over the SRAMs
by a region adjustment, and repair on the routed parasitics after global
route. It ran on 8 threads and was stopped in that repair.

The cells fill about a third of the free area, so the lower target was meant
to spread the packed centre band. It spread logic into the strips beside the
coefficient row instead, and the first global route overflowed by 12,823,
against 7,402 in run ``route-4``:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              744815        422174           56.68%             7 /  1 / 1280
   M4              725277        380845           52.51%             6 /  1 / 3911
   M6              692577        362349           52.32%             8 /  1 / 7033
   Total          3803288       1947635           51.21%            24 / 16 / 12823

The overflow is horizontal and lies over the SRAMs: over the banks next to
each bank group's channel (up to 3 of 6 tracks in a routing cell) and along
the pin edges of the coefficient SRAMs. The macros block M1 to M4, so M6 is
the only horizontal layer across them. The region adjustment left the M6
capacity over the banks at 6 tracks a cell, as before, so it is dropped.

Repair started incremental routing before ``repair_design``, so the router
followed every change. The first pass over 81,852 nets had not ended after
35 minutes, and the run was stopped. Commit 22c6222 starts incremental
routing after each repair, as the platform's flow does, and returns the
density to 0.60.

================  ==============  ==============
figure            route-4         route-5
================  ==============  ==============
density target    0.60            0.50
overflow          7,402           12,823
setup WNS, SS     -999.2 ps       -390.7 ps
hold WNS, FF      -98.5 ps        -48.4 ps
================  ==============  ==============

Timing is that of the first global route, before any repair.
