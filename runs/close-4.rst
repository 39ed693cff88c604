Run close-4: run fix-6's route, repaired, filled and signed off
===============================================================

Run fix-6's route (close-1's detailed route after the route fix stage of
commit 7b9e58d) in the scratch clone of runs fix-5 and fix-6, brought to
commit 7b9e58d; then, stage by stage by hand, the post-route repair
(12 threads), fill and the final database, the GDS, the own checks and
``signoff run signoff/malabo_ftr.toml -j 8`` on its final database. The
stages before the route fix are close-1's (run rel-5's clock tree, commit
37f4132's global and detailed route), so it is not the uninterrupted run
from a clean checkout that counts. The layout picture is ``close-4.png``.

Post-route repair, on the flow's extraction: no net over the slew limit at
SS or FF; one cell swapped slower for hold and 72 faster for setup (23
paths under 2 ps, then 2, then none); 554 flavour swaps with those the
route fix's new cells took.

Own checks: ``check-final``, ``check-scan-shift`` and ``check-x-reset``
pass; ``check-clocks`` fails as on close-1's tree (register skew 120.1 ps
at SS, latest sink 373.4 ps, bank 4's SRAM 10.8 ps after the register
mean).

Sign-off: **SIGNOFF FAIL, 26 passed**; failed ``electrical``, open
``routing`` and ``lvs``.

* ``electrical`` failed only on its pending row, under which nothing
  failed any more: slew and capacitance pass at SS, TT and FF in both
  modes. The row is removed. (close-2: 22 pins at SS and 36 at FF over the
  limit.)
* ``slack`` passes, 39 of 39: setup +2.1 ps at SS (``g_lane[1].u_lane/
  issue_count[1]`` to ``stage2_coefficient[26]``), +167.0 at TT, +236.8 at
  FF; hold +13.6 ps at SS, +9.8 at TT, +2.4 at FF; shift mode likewise.
* ``routing``: the five shorts of run fix-6, three on M2 around
  ``g_lane[0].u_lane/_18285_`` at (119.5 to 120.8, 65.66) um and two on M3
  (``_19912_`` to ``_20847_`` at (121.04, 62.96) um, ``net8226`` to VSS at
  (122.95, 60.48) um).
* ``lvs``: the same shorts as three merged nets, VSS to ``net8226`` among
  them; no open.
* ``drc`` passes (no marker beyond the stock block's), ``clocks``,
  ``sdc``, ``constrained``, ``exceptions``, ``ir`` (1.96% on VSS) and
  ``power`` (102.3 mW at TT) pass.

What is left on this database is the router's five shorts in lane 0's
densest area.
