Run gr-7: a pin density relief at global route, not kept
========================================================

The global route stage alone (``flow/global_route.tcl``, 8 threads) on run
close-1's clock tree database (run rel-5's tree), in a scratch clone of
commit bc10070 with a change that the flow does not keep: before the
stage's last legalization, every cell in a 5 um window with more than 400
signal pins got a site of padding on each side (``set_placement_padding
-instances``), and the padding was taken off after ``detailed_placement``.
The aim was lane 0's densest windows, where runs close-1, close-2 and
fix-6 left their last router markers (up to 476 pins in 25 um2 against a
mean of 247).

A first attempt stopped at the padding command, which takes the timer's
instances and not the database's; the second found them by name.

=============================  ===========  ========================
figure                         close-1      gr-7
=============================  ===========  ========================
worst 5 um window (pins)       477          473 (477 before relief)
windows over 400 pins          40           33 (40 before relief)
cells padded                   --           4,340
setup at SS after repair (ps)  +1.9         -18.9 (TNS -110.7)
hold at FF after repair (ps)   +10.3        +10.4
cells                          73,560       73,560
=============================  ===========  ========================

The padding moved the cells by a site or two inside their crowded
neighbourhood, so the windows kept nearly all of their pins, and setup lost
20.8 ps. The relief was dropped. Spreading those windows needs the cause
moved: most of their buffers come from placement repair on the coefficient
broadcast's two-load nets, which sit at nearly the same place between the
coefficient staging and the two lanes.
