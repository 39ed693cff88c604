Run floor-1: bank groups in the south centre
============================================

In runs ``route-4`` and ``route-5`` about half of the global route overflow
lies over the banks between each bank group's inner channel and the centre,
where the channel's nets cross a bank on M6. This run tried the opposite
arrangement, with both bank groups side by side in the middle of the south
edge, so that every bank channel opens north straight into the crossbar band
and no bank lies between a channel and the logic it serves.

It ran in an export of commit 22c6222 with only ``flow/macro_place.tcl``
changed (groups at x = 59.99 to 173.43 um), from the synthesized netlist of
run ``route-6``, on 6 threads, and was stopped after the first global route.

=====================  ==============  ==============
figure                 route-6         floor-1
=====================  ==============  ==============
setup WNS after tree   -0.7 ps         -56.2 ps
overflow               6,674           20,364
M4 / M6 overflow       2,993 / 1,958   6,511 / 9,614
wire length            1,233,673 um    1,311,892 um
setup WNS, SS          -495.2 ps       -215.0 ps
hold WNS, FF           -92.6 ps        -49.0 ps
=====================  ==============  ==============

Timing is that of the first global route, before repair. The overflow moved
into the centre. The lanes, both crossbars and the bank addressing now share
the band above the banks, and the whole band from x = 40 to 160 um overflows,
with up to 1,530 in a 20 um square. The corner arrangement of the floorplan
stays, and this change is not committed. Its south pins also lay under the
banks, which a real change would have had to move.
