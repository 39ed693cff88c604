Run eco-6: the ECO revision on run close-2's base
=================================================

The ECO revision's flow on run close-2's final database (close-1's route
after commit 11e5d0c's route fix, repaired and filled), stage by stage by
hand in a scratch clone at commits 6c7089a to 4955ac6, at 8 threads for the
edit and 12 for the route. The patched RTL was synthesized in run fix-5's
clone at commit 7f659eb's patch.

Cones (``flow/eco_cones.py``): 97 changed endpoints, 3 new registers
(``u_bank_write_crossbar/zero_write``, ``u_register_block/zero_modes``,
``u_sequencer/frame_zero_modes``), 140 gates copied, 142 base nets reused.

Edit (``flow/eco.tcl``, commit 6c7089a): 147 cells added, 13 removed
(swept), none moved, so 147 added and moved against the limit of 300; one
fanout buffer tree of 4 buffers on the 96 loads of ``eco_net_0``; no hold
buffer needed; the new flops joined chains 0 and 2 beside flops 0.3 to
5.9 um away, the chains 947 to 949 flops long. Setup at SS on placement
estimates -0.5 ps before and -22.8 ps after, hold unchanged (+10.1 ps at
FF). 390 nets whose wires crossed the 147 new cells were routed again with
the touched ones, 661 in all.

Route (``flow/eco_route.tcl``):

* first attempt: stopped before routing, on nets without wires and without
  guide: the ECO's incremental global route gives no guide to a net whose
  wires it dropped without changing its pins. This is the check of commit
  7b9e58d failing as it should. Commit 6c5b83d merges the base's guides
  with the ECO's.
* second attempt: stopped in read_guides on the guide of a net that the
  ECO had swept (GRT-0234, ``_0179_``). Commit 4955ac6 leaves those out.
* third attempt: 701 nets routed, every other net keeping its wires; killed
  by the kernel for memory 20 minutes in, at 29.9 GB, beside the base's
  sign-off run of close-4 and its gate simulation's compiles. Commit
  70d042e makes ``make signoff`` run the ECO's flow before the two sign-off
  runs.
* fourth attempt, beside a global route trial only: 701 nets routed in
  39 min 34 s (peak 30.6 GB), markers after each round 9,401, 606, 324,
  45, 24, 21, 20, 19, 19, then 3 to the end (run eco-4: 5,940 after its one
  round). Left: the base's own M3 short to VSS (``g_lane[0].u_lane/
  _19912_``, close-2's marker), and two M2 shorts in lane 1 at (61.4, 50.1)
  and (63.8, 49.9) um between nets that the ECO routed again
  (``net9114``/``net8534`` and ``net8501``/``_08078_``). No antenna
  violation.

Post-route repair (the base's stage in the revision's folder, flavour swaps
only): 74 drivers of nets over the slew limit, then 48, with 116 swapped
faster (worst before: ``eco_cell_11/B`` at 525.7 ps); none slower for hold;
66 faster for setup (22 paths under 2 ps, then none); 229 swaps in all.
The ECO's flow has no route fix stage, so nets that a flavour swap cannot
bring under the slew limit stay over it.

Own checks on the revision's final database: ``check-eco-final``,
``check-eco-scan-shift`` (every chain with the new flops) and
``check-eco-x-reset`` pass; ``check-eco-clocks`` fails as on the base's
tree.

Views: every view of ``make views VIEW_DB=build/malabo_ftr_eco`` was
written by the view scripts' own commands (the Makefile's recipes, run by
hand because the clone held only the base's final stages). From them:
setup +2.1 ps at SS, hold +13.9 ps at SS and +3.1 ps at FF, mean
``core_clk`` register arrival 268.7 ps at SS.

Sign-off (``signoff run signoff/malabo_ftr_eco.toml -j 8``, beside the
base's release run): **SIGNOFF FAIL, 24 passed**; failed ``drc``, ``slack``
and ``record``; open ``routing``, ``lvs`` and ``electrical``.

* ``slack`` and ``drc`` failed only on their pending rows (eco-4's), under
  which nothing failed any more: setup +2.1 ps at SS and hold +3.1 ps at
  FF, met at every corner in both modes (eco-4: -195.7 ps), and no DRC
  marker beyond a stock block's (eco-4: 15 rules). Both rows are removed.
* ``record`` failed because ``runs/signoff.csv`` holds eco-4's recorded
  setup slack (-148.2 ps); this run was not recorded.
* ``routing`` and ``lvs``: the route's three shorts, VSS to the base's
  ``g_lane[0].u_lane/_19912_`` among them.
* ``electrical``: slew over 320 ps on 64 pins at SS, 16 at TT and 54 at FF,
  worst 461.8 ps at ``eco_cell_11/B``; at SS 27 of the pins are the ECO's
  new gates' and 37 lie on close-2's long lane nets, which the base's
  route fix split only from commit 7b9e58d on.
* ``frozen`` passes (147 cells added and moved, at most 300; the clock
  tree with its three allowed changes), and so do ``clocks``, ``equiv``,
  ``bench``, ``coverage``, ``mutants`` and the rest.
