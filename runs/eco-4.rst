Run eco-4: the ECO revision on rel-4's unrepaired route
=======================================================

The ECO revision was built in rel-4's clone at commit 8968dbd on the base's
final database from the unrepaired route (``FINAL_ROUTE=12_route.odb``,
46 router markers), because the post-route repair of that commit had
crashed. It was not built again on the repaired base, for lack of time in
the session.

``make eco`` copied the patched cones into the routed database:

.. code-block:: text

   cells_added 147
   cells_removed 12
   cells_moved 0
   cells_added_and_moved 147
   nets_rerouted 271
   setup_SS_ps before -0.1 after -40.2
   scan u_bank_write_crossbar/zero_write$_DFF_P_ chain 0 after u_sequencer/start_half$_DFF_P_ 0.4 um
   scan u_register_block/zero_modes$_SDFFE_PP0P_ chain 2 after u_sequencer/start_scale\[3\]$_DFF_P_ 3.3 um
   scan u_sequencer/frame_zero_modes$_SDFFE_PP0P_ chain 2 after u_bank_write_crossbar/bank_write_data\[59\]$_DFF_P_ 4.2 um

The slack lines are the ECO script's own, on placement parasitics.
``make eco-route`` ran with ``ROUTE_ITERATIONS=0``, one round, and routed
the 322 nets without wires. It left 5,940 markers (the base had 46) in 20
minutes at a peak of 29.7 GB, and no antenna violation. ``make eco-gds`` and
``make eco-own-checks`` followed: ``check-eco-final``, scan shift and X after
reset pass, and ``check-eco-clocks`` fails as on the base.

Sign-off
--------

``signoff run signoff/malabo_ftr_eco.toml -j 6 --record``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 459 s
   PASS  ir           2 of 2 items passed, 1813 s
   FAIL  clocks       16 of 17 items passed, 1491 s
   OPEN  routing      4 of 39 items passed, 2785 s
   OPEN  drc          3 of 17 items passed, 2892 s
   SIGNOFF FAIL malabo_ftr_eco (not signed off): 23 passed; failed: clocks; open: routing, drc, lvs, slack, electrical; not applicable: lock, antenna, rebuilt, levels, record

=============  ================================================================
check          figure
=============  ================================================================
slack          func setup at SS -195.7 ps on 644 of 14,625 endpoints, worst
               from ``u_bank_write_crossbar/bank_write_data[90]`` to the write
               data of bank 2; hold at FF -3.6 ps on one endpoint
clocks         every item passes; the check fails only because its pending
               row is stale
electrical     165 pins over the 320 ps slew limit at SS, worst 662.9 ps at
               ``eco_cell_82/A``
routing, drc   the ECO route's markers: cut spacing on V3 to V6 and metal
               spacing on M4 and M5 beside the rerouted write data, and the
               base's two M8 rules (M8.L.1, M8.S.1), on 82 of 408 windows
lvs            94 shorts, VDD to VSS among them
ir             VDD 1.60%, VSS 1.90% against 3%
frozen         clock tree, pins, pin order, outline, ports, V7 to M9 unchanged
goals          147 cells added and moved, at most 300
=============  ================================================================

The revision needs the base's repaired route under it, more rounds of its own
route, and a repair of its own timing and slew after routing, which the
swap-only repair of commit d0c4090 can serve for setup.
