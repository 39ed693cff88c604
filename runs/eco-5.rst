Run eco-5: the ECO revision on rel-5's base, stopped in its route
==================================================================

The ECO stages of commit 5aa0875 (whose repair, like 335c11a's, has no hold
pass) in a clone of their own, on a copy of run
rel-5's final database, netlist and reports (``ECO_BASE`` naming the copy),
started once rel-5's GDS existed, beside rel-5's own checks and sign-off
run. The patched RTL was synthesized in the same clone beforehand.

The ECO script (``flow/eco.tcl``) on the base:

================================  ==========
figure                            eco-5
================================  ==========
cells added                       147
cells removed                     13
cells moved                       0
added and moved (goal: 300)       147
nets rerouted                     271
hold buffers on the new paths     0
setup WNS at SS, placed wires     -0.4 ps before, -22.3 ps after
hold WNS at FF, placed wires      +10.1 ps before and after
================================  ==========

The ECO route kept the wires of every net that had them and routed the 323
nets without wires. Its first round ran beside rel-5's sign-off run, and at
22:13 the memory left on the machine fell to 1.3 GB; a guard written for
this run stopped the router, to keep the base's sign-off alive. ``make
signoff-eco`` then began the route again, and it was stopped by hand, as
was the rest of the ECO run. No ECO route, GDS, own check or sign-off figure
of this run exists. The ECO revision's latest figures remain those of run
eco-4.

After the base's sign-off had ended, ``make eco-gds`` was started again in
the same clone at 22:38, with nothing else running. The ECO route's first
round left 6,133 markers after 12.7 minutes (peak 29.9 GB), against 5,940
after eco-4's single round; later rounds were still running when this
record was written, and no later figure of this run is recorded.
