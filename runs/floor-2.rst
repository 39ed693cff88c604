Run floor-2: coefficient channels closed above their mouths
===========================================================

In run ``pass-1`` the placer had filled the coefficient channels with lane
cells up to the north edge: 982 cells of ``g_lane[1]`` in the top third of the
west channel and 4,843 of ``g_lane[0]`` in the east channel, 80 um and more
from the rest of each lane. This run held the channels above a 20 um mouth
at 10% density during global placement, with partial blockages like those of
the ECO reserve, so that only the coefficient store's read registers stay at
the mouths.

It ran in an export of commit 3883fae with only ``flow/macro_place.tcl``
changed, from the synthesized netlist of run ``pass-1``, on 4 threads, and
was stopped after the first global route.

=====================  ==============  ==============
figure                 pass-1          floor-2
=====================  ==============  ==============
overflow               5,962           9,161
M4 / M6 overflow       2,618 / 1,901   4,994 / 2,028
setup WNS, SS          -271.7 ps       -234.7 ps
hold WNS, FF           -56.8 ps        -93.1 ps
=====================  ==============  ==============

The overflow over the coefficient row fell to almost nothing, and setup
improved by 37 ps, but the cells pushed out of the channels went to the band
and to the bank groups' edges, where the overflow over the west group's inner
bank doubled, to 4,888 in the 20 um squares at x = 40 to 60 um. This change is
not committed on its own.
