Run eco-7: the ECO revision on close-4's base, stopped in its route fix
=======================================================================

``make eco-gds`` of commit 9893193 in a scratch clone whose base folder
holds run close-4's final database (fix-6's route, repaired and filled),
with the patched RTL's synthesis of run eco-6 brought forward. The ECO's
route ran at 12 threads; its route fix (new in commit 08b7a3b) was stopped
in its route's first round so that run pd-1's detailed route could have
the machine's memory. Nothing of it was signed off.

Edit and route
--------------

.. code-block:: text

   cells_added 147, cells_removed 13, cells_moved 0
   Routing again 391 nets whose wires cross the 147 new or moved cells
   setup_SS_ps before -0.5 after -22.8 (global route parasitics)
   hold_FF_ps before 10.1 after 10.1
   Routing 702 nets without wires; every other net keeps its wires
   markers after each round: 9097 590 314 32 12 12 7 6 6 6 6 5 5 5 5 5 5 5 5 5
   After the ECO route: 5 markers   (36 min 13 s, peak 30.8 GB)

The five markers are close-4's own five shorts in lane 0, at the same
places and on the same nets: the ECO's 702 nets routed without a marker
(eco-6 on close-2's base: 2 markers of its own).

Route fix probe
---------------

On the ECO's route before any repair, at each sign-off corner:

=======  ================  ============================  =========
corner   worst slew (ps)   pins over 310.4 ps (limit     drivers
                           320 less 3%)
=======  ================  ============================  =========
SS       632.4             113                           76
TT       547.2             31                            27
FF       508.0             11                            11
=======  ================  ============================  =========

Each of the 76 drivers was sized up one step, none split: 31 of the ECO's
new gates (most ``AND2x2`` to ``AND2x4``), 43 drivers of
``bank_write_data`` in the write crossbar (``INVx2`` to ``INVx3``) and 2
in the sequencer. With the nets whose wires cross those cells (494) and
the signal nets within 0.2 um of the five markers (140), the stage dropped
the wires of 772 nets. Its route's first round ended with 17,626 markers
before it was stopped. The edited database (``12_route_fix_edit.odb``)
and its guides stay in the scratch clone, so that the route fix's route
(``ROUTE_FIX_MODE=route``) can start from it again.

Reading
-------

The revision routes clean on close-4's base; what its route inherits is
the base's five shorts. Its slew misses before repair come from the new
gates and from the write crossbar's ``bank_write_data`` drivers that the
change loads, and the route fix sizes them up before the repair, which in
eco-6 could only swap flavours and left 64 pins over at SS. Whether one
size step is enough is not known until the route fix's route and the
repair have run.
