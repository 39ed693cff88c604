Run ci-13: CI at the route fix and ECO wire changes
====================================================

``.ci/run`` ran from a fresh clone of commit 6c7089a with an empty ``HOME``
(``env -i`` with ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` only), at nice
19, beside run fix-6's route fix (12 threads). Every step passed:

.. code-block:: text

   ci: model                  passed   8
   ci: function               passed   408
   ci: place                  passed   2370
   ci: place-timing           passed   40
   ci: drop                   passed   283
   ci: early                  passed   193
   ci: check-floorplan        passed   48
   ci: check-floorplan-fault  passed   70
   ci: check-pins-fault       passed   50
   ci: scan                   passed   201
   ci: check-scan             passed   71
   ci: check-scan-fault       passed   82
   ci: 12 passed, 0 failed, 0 not run, in 46 min 14 s

The run is over the 20-minute aim and inside the 180-minute limit; it ran
at the lowest priority beside a 12-thread route, and CI has not been timed
on an idle machine. No CI step runs the route fix or ECO stages, which this
commit changed; the route fix ran in run fix-6.
