Run close-3: fix-3's route, repaired; stopped in its sign-off
=============================================================

Run fix-3's route (close-2's fixed route after a second pass of the route
fix stage of commit 11e5d0c: two drivers sized one more step, the nets of the
cells within 1 um of the last marker meant to be rerouted) copied into a
fresh clone of commit 11e5d0c, and ``make signoff-base`` from the post-route
repair on, at 12 threads for the repair. The stages before were taken as
built, so it is not the uninterrupted run from a clean checkout that counts.

Post-route repair: the setup flavour pass swapped 66 and then 2 cells, and 22
pins of one net were left over the slew limit (close-2: 44 on two nets).
``check-final`` (79 of 79), ``check-scan-shift`` (all eight chains) and
``check-x-reset`` passed; ``check-clocks`` failed as on close-1's tree.

Its sign-off run reported ``lvs`` 6 of 7, ``parasitics`` 0 of 3 and
``slack`` 39 of 40 before it was stopped: fix-3's route had left 76 nets
without wires (see run close-2's record, Marker neighbourhood), so the
database was not worth signing off. No report of the run was written.
