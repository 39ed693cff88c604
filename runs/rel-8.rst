Run rel-8: make signoff from a clean clone, the base signed off
===============================================================

``make signoff`` from a fresh clone of commit 0c551b9, ``build/`` a link to
an empty folder, 8 threads to the global route and 12 for the routing
stages, on a machine of 15 cores and 47 GB; the base's half of the target
runs ``signoff run signoff/malabo_ftr.toml -j 8 --record``. The clone lies
outside the project's usual folder, so the sign-off's ``lock`` check had no
lock to compare and was not applicable; ``signoff lock`` in the project's
checkout gives LOCK PASS for the same files. ``runs/signoff.csv`` holds the
figures that this run recorded (written by ``signoff run --record``).

The layout picture is ``rel-8.png``. The final DEF is byte for byte the
same as run rel-6's, which ran the same flow at the same thread counts.

Stages
------

====================  ========  ============================================
stage                 ended     figures (the files' dates)
====================  ========  ============================================
synthesis to grid     23:17     started 23:13; 72,101 cells
global placement      23:30
placement repair      23:32
scan, clock tree      23:40
global route          23:52     overflow 0; setup +0.1 ps SS, hold +10.2 ps
                                FF after repair; 75,926 cells
detailed route        01:05     waited for the route lock from 23:52 to
                                00:18, while run eco-8's ECO route held it;
                                then 47 min, no marker after the tenth round
route fix             01:08     no marker, no slew miss (worst 308.8 ps at
                                SS): the route stays as it is
route repair          01:11     374 flavour swaps
final, GDS            01:13
own checks, sign-off  01:39     beside the ECO revision's edit
====================  ========  ============================================

Markers after each round of the detailed route, as in rel-6:

.. code-block:: text

   36319 10400 9424 914 109 55 29 10 10 0

Own checks
----------

``check-final``, ``check-scan-shift`` (SCAN SHIFT PASS, 8 chains) and
``check-x-reset`` (X RESET PASS) pass. ``check-clocks`` fails, as pending
``clock_skew`` says: register skew 135.0 ps at SS against 30, latest sink
384.2 ps against 300, and 10 of the 14 SRAMs at SS (14 at FF) after the
register mean, up to 41.0 ps (SS) and 48.1 ps (FF). ``make signoff``'s
base half ends "failed: check-clocks".

Sign-off
--------

**SIGNOFF PASS malabo_ftr: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, record.**

=====================================  =====================================
figure                                 value
=====================================  =====================================
setup, func, SS / TT / FF              +2.1 / +158.2 / +233.8 ps
hold, func, SS / TT / FF               +24.6 / +15.1 / +2.4 ps
setup, shift, SS                       +451.9 ps
router violations, DRC violations      0, 0 (47,489 stock markers)
LVS                                    pass (7 of 7)
electrical                             13 of 13, every corner
clock slew, port skew                  47.8 ps, 46.6 ps
static drop, VDD / VSS                 1.71% / 1.97%
power at TT, workload frame            102.9 mW (SRAMs 79.6 mW, estimate)
cells, cell area, utilisation          75,926, 9,412.1 um2, 55.3%
die                                    233.55 x 168.48 um, 39,348.5 um2,
                                       aspect 1.386
wire length, vias                      868,522 um, 983,738
mutants, control mutants               100%, 90%
=====================================  =====================================

ECO half
--------

The ECO revision's edit ran beside the base's sign-off run (01:13 to
01:18, the same edit as run eco-8's). Its route then waited for the route
lock, held first by the base's sign-off run and then by run eco-8's third
route attempt. At 02:05 the run was stopped by hand before that route
started: its route script (commit 0c551b9's) was known to stop on
``DRT-1231`` on this edit without a retry (run eco-8's first attempt, on
the same base and edit), and the lock was needed for eco-8's later stages.
So this ``make signoff`` gave the base's SIGNOFF PASS and no result for
the ECO revision.
