Run ci-14: CI at the commit of runs close-4 and eco-6's records
================================================================

``.ci/run`` ran from a fresh clone of commit add05f0 with an empty ``HOME``
(``env -i`` with ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` only), at normal
priority on an otherwise idle machine of 15 cores. Every step passed:

.. code-block:: text

   ci: model                  passed   4
   ci: function               passed   333
   ci: place                  passed   2192
   ci: place-timing           passed   28
   ci: drop                   passed   186
   ci: early                  passed   122
   ci: check-floorplan        passed   31
   ci: check-floorplan-fault  passed   43
   ci: check-pins-fault       passed   32
   ci: scan                   passed   123
   ci: check-scan             passed   38
   ci: check-scan-fault       passed   61
   ci: 12 passed, 0 failed, 0 not run, in 40 min 46 s

This is the first CI run timed on an idle machine: 40 min 46 s, twice the
20-minute aim and inside the 180-minute limit. The place step (synthesis,
floorplan, grid, global placement and placement repair at 8 threads) takes
36.5 minutes of it, so the aim cannot be met without making the flow's
placement faster or leaving that step out, and the README names it. The
steps end at scan, so CI does not run the route fix or ECO stages that the
commits since ci-12 changed.
