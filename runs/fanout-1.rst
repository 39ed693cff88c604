Run fanout-1: a fanout limit of 24 at placement repair
=====================================================

An experiment on a branch of commit 37f4132, not carried into the flow:
``set_max_fanout 24 [current_design]`` ahead of ``repair_design`` in
``flow/resize.tcl``. It ran at 8 threads in a scratch clone, from run
rel-5's global placement database (``6_global_place.odb``) through the
placement, scan, clock tree and global route stages. No detailed route was
run.

Cause looked at
---------------

The library sets no fanout limit, so the placement stage's buffering left
signal nets of up to 109 loads (rel-5's ``7_resize.odb``: 617 nets of 17
to 24 loads, 340 of 25 to 32, 411 of 33 to 64 and 66 of more than 64,
clock nets included). Three lane 1 nets of 53 to 88 loads, 30 to 40 um
across, failed the slew limit after rel-5's detailed route
(``g_lane[1].u_lane/net9669``, ``net8462`` and ``net8872``, up to 340.4 ps
at SS), and one of 49 loads put 179.3 ps into a single gate of the worst
setup path on the extracted route (``MAJx2`` behind
``g_lane[1].u_lane/place9710``, 118.4 ps on the placed wires).

Figures
-------

========================================  ===============  ===============
figure                                    rel-5            fanout-1
========================================  ===============  ===============
fanout misses at placement repair         --               805 nets
buffers inserted there                    1 in 1 net       1,363 in 805
                                                           nets
setup WNS at SS after the buffering       --               -196.1 ps (944
                                                           endpoints)
setup WNS at SS after placement repair    --               +0.06 ps
setup WNS at SS after the clock tree      -19.7 ps         -15.0 ps
first global route, setup WNS at SS       -19.7 ps         -21.1 ps
global route overflow                     0                0
after global route repair, setup at SS    +1.9 ps          +0.1 ps
after global route repair, hold at FF     +10.1 ps         +10.2 ps
cells after global route                  72,408           75,016
cell area after global route              9,132.0 um2      9,333.7 um2
========================================  ===============  ===============

The global route column of rel-5 is without commit 37f4132's input hold
margin. With it (run close-1, on rel-5's clock tree database) the global
route stage ended at +1.9 ps and +10.3 ps with 73,560 cells, so fanout-1's
own cost at global route is about 1,456 cells and 116 um2.

Decision
--------

The limit reaches the nets that it was meant for, at the cost of about 2% of
the cells, and leaves the global route where it was. Whether it narrows the
gap between the global route's wires and the extracted route (rel-5: +1.9 ps
against -164.9 ps at SS) shows only after a detailed route, which this run
did not have. The flow keeps no fanout limit until such a run has been made.
