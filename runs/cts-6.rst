Run cts-6: a margin under the slew and capacitance limits after the tree
========================================================================

The clock tree and global route stages of commit 6c9cfa3's scripts (with
``repair_design -slew_margin 20 -cap_margin 20`` after the tree) at 4 threads
in a scratch clone, on a copy of run rel-4's scan database. The power grid in
that database is rel-4's; it does not touch timing.

==================================  ==========  ==========
figure                              rel-4       cts-6
==================================  ==========  ==========
slew misses found after the tree    16          50
buffers inserted in them            28 in 16    94 in 46
                                    nets        nets
cells after the tree                73,095      73,166
setup WNS after the tree, SS        -0.1 ps     -0.1 ps
hold WNS after the tree, FF         +10.0 ps    +10.0 ps
global route overflow               0           0
setup WNS after global route, SS    +0.3 ps     +0.1 ps
hold WNS after global route, FF     +10.0 ps    +10.2 ps
cells after global route            73,118      73,178
==================================  ==========  ==========

On the placed wires the worst routed slew miss of rel-4,
``u_coefficient_store/_1237_``, went from INVx1 (SL) at 285.4 ps to INVx2
(R) at 218.1 ps. Whether the margin clears it on the route comes from run
rel-5; see run repair-1 for the nets that it does not reach.
