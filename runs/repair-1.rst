Run repair-1: flavour swaps for slew and hold after the route
=============================================================

The post-route repair of commit 6c9cfa3 (``flow/route_repair.tcl``) on a
copy of run rel-4's detailed route (``12_route.odb``, 46 router markers), at
4 threads in a scratch clone, in 7 min 16 s. It extracts the routed wires,
times both corners on them, swaps flavours for setup with the resizer, then
runs the two new passes: each net with a pin over its slew limit gets its
driver one flavour faster, and on each path that misses hold the data path's
cell with the most setup slack (40 ps at least) goes one flavour slower. It
checks that only flavours changed and applies the 357 swaps to the
unextracted route in a session of its own.

=================================  ===========  ===========
figure, extracted route            before       after
=================================  ===========  ===========
setup WNS, SS                      -108.7 ps    +0.6 ps
setup TNS, SS                      -12,739.6    0.0
endpoints failing setup            573          0
hold WNS, FF                       -3.6 ps      +2.5 ps
hold WNS, SS                       +13.8 ps     +13.8 ps
pins over the slew limit, SS       66           46
cells swapped                      --           357
=================================  ===========  ===========

The setup swaps (347, all to SL) are those of rel-4's repair. The slew pass
found 10 drivers and swapped 9 faster (5 to L, the rest to SL); in its second
pass the 3 drivers left were already SL. The hold pass found one path,
``u_slope_ingest/entry_word[32]`` to
``g_lane[1].u_lane/stage2_coefficient[28]/SI``, whose six hold buffers are
already R, and swapped its launching register from L to R.

The 46 pins left over 320 ps are the loads of three nets whose drivers are
already the fastest flavour. Their slew on the extracted route and on the
placed wires after rel-4's tree:

===================================  ==============  ======  ======  ======
net                                  driver          loads   routed  placed
===================================  ==============  ======  ======  ======
``u_coefficient_store/_1237_``       INVx1, SL       7       381.6   285.4
``g_lane[1].u_lane/net9232``         BUFx10, SL      70      350.8   153.8
``g_lane[0].u_lane/net7904``         BUFx10, SL      31      338.7   141.9
===================================  ==============  ======  ======  ======

The first is one that the after-tree repair's margin of commit 6c9cfa3
reaches: with it, rel-4's tree gave the net an INVx2 and 218.1 ps on the
placed wires (run cts-6). The two lane nets come out more than twice as slow
routed as placed, so no margin on the placed wires reaches them; they need a
buffer after the route, which this stage does not insert, or repair on the
global route's wires. That is open.
