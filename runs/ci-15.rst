Run ci-15: CI at the commit of the placement density and fanout limit
=====================================================================

``.ci/run`` ran from a fresh clone of commit 1598d1b (the flow of commit
732ce2e: placement density 0.55, fanout limit 24) with an empty ``HOME``
(``env -i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
only), at ``nice 19`` beside run rel-6's synthesis, placement and clock
tree at 8 threads, on a machine of 15 cores that had replaced the one of
run ci-14. Every step passed:

.. code-block:: text

   ci: model                  passed   3
   ci: function               passed   240
   ci: place                  passed   1339
   ci: place-timing           passed   22
   ci: drop                   passed   123
   ci: early                  passed   94
   ci: check-floorplan        passed   25
   ci: check-floorplan-fault  passed   32
   ci: check-pins-fault       passed   23
   ci: scan                   passed   82
   ci: check-scan             passed   31
   ci: check-scan-fault       passed   37
   ci: 12 passed, 0 failed, 0 not run, in 25 min 21 s

25 min 21 s, against ci-14's 40 min 46 s on the earlier machine: every step
took 30 to 45% less time here, the place step 22.3 minutes against 36.5,
so most of the gain is the machine's; how much the lower placement density
gave was not measured apart from it. The run is over the 20-minute aim and
well inside the 180-minute limit. The steps end at scan, so CI does not run
the route fix or ECO stages.
