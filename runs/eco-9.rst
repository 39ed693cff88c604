Run eco-9: a repeater in the route fix, on a copy of rel-9's ECO route
======================================================================

Run rel-9's ECO route fix left ``eco_cell_116`` (an ``XNOR2x2``, the
largest XNOR2, 96 um from its one load) at 484 ps of slew at SS on its
probe, since the stage sizes up or splits only. This run tried a change
of ``flow/route_fix.tcl`` that puts one ``BUFx12f`` halfway along the wire
of such a net (a single load behind a driver without a larger size), on a
copy of rel-9's ECO route (``12_route_raw.odb``, its guides and marker
report) in a scratch clone of commit 5a8eb23 with the changed script, run
stage by stage by a shell script, not by make.

The edit did what was meant: it sized the same three drivers as rel-9's
route fix, placed ``route_fix_split_1`` at (97.85, 45.90) um, halfway
between the XNOR at x = 50 um and its load at x = 146 um, and dropped the
wires of 178 nets (rel-9: 155). Its route was then killed by the kernel
for memory at 08:04, six minutes into its first round at 28 GB, beside
rel-9's ECO sign-off run; the script had set its own OOM score to the
highest, so that rel-9's run would be spared, and it was.

Run rel-9's sign-off then showed that net under the limit after the
repair's flavour swaps, so the change was not kept, and no second attempt
was made in the time left. Its effect on the route and the slew was not
measured.
