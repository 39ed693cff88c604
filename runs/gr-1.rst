Run gr-1: slew repair on the global route's wires
=================================================

The global route stage of run cts-6's scratch clone at 4 threads, on cts-6's
clock tree database, with ``repair_design -slew_margin 10 -cap_margin 10``
inserted after the first global route's parasitics were estimated and before
setup repair, and probes of the slew before and after it. Commit bbea734
puts the same repair in the flow, after scan_en is freed for repair.

=========================================  ==========  ==========
figure, global route's wires               before      after
=========================================  ==========  ==========
pins over the slew limit (320 ps at SS)    18          0
worst slew slack                           -1.7 ps     +39.4 ps
time of the repair                         --          47 s
buffers inserted                           --          8 in 7 nets
=========================================  ==========  ==========

The three nets whose loads were left over the limit after run rel-4's route
and repair (run repair-1), read on each kind of wire:

===================================  ======  =============  ======
net, at the named load pin           placed  global route   routed
===================================  ======  =============  ======
``g_lane[1].u_lane/net9232``         153.8   321.2          350.8
(``_44235_/B1``)
``g_lane[0].u_lane/net7904``         141.9   216.5          338.7
(``_41469_/B1``)
``u_coefficient_store/_1237_``       218.1   231.1          381.6
(``_6119_/A2``)
===================================  ======  =============  ======

The placed and global route columns are from cts-6's tree, the routed one
from rel-4's (whose tree lacked the after-tree margin, 285.4 ps placed on the
last net). The global route's wires reach the first net, which this repair
buffers. The second reads 217 ps there and 339 ps routed, and no margin here
reaches it; it runs in the lane 0 area where rel-4's router left most of its
last markers, so its routed length is the router's detour. Whether it stays
over the limit comes from run rel-5.

After the stage, setup at SS was +0.1 ps, hold at FF +10.2 ps, overflow 0
and 73,186 cells (cts-6 without this repair: +0.1 ps, +10.2 ps, 0, 73,178).
