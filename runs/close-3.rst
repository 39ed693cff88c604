Run close-3: fix-3's route, repaired and signed off
===================================================

Run fix-3's route (close-2's fixed route after a second pass of the route
fix stage of commit 11e5d0c: two drivers sized one more step, the nets of the
cells within 1 um of the last marker rerouted, no marker left) copied into a
fresh clone of commit 11e5d0c, and ``make signoff-base`` from the post-route
repair on, at 12 threads for the repair. The stages before were taken as
built, so it is not the uninterrupted run from a clean checkout that counts.

Post-route repair: the setup flavour pass swapped 66 and then 2 cells, and 22
pins of one net were left over the slew limit (close-2: 44 on two nets).
``check-final`` (79 of 79), ``check-scan-shift`` (all eight chains) and
``check-x-reset`` passed; ``check-clocks`` failed as on close-1's tree.

The rest of the run, its other own checks and its sign-off, had not ended
when this record was written.
