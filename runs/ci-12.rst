Run ci-12: CI at the commit of run close-1's global route stage
===============================================================

``.ci/run`` ran from a fresh clone of commit 3a58b98 with an empty ``HOME``
(``env -i`` with ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` only), at nice
19, beside run close-1's detailed route (12 threads). Every step passed:

.. code-block:: text

   ci: model                  passed   9
   ci: function               passed   834
   ci: place                  passed   2938
   ci: place-timing           passed   38
   ci: drop                   passed   232
   ci: early                  passed   185
   ci: check-floorplan        passed   36
   ci: check-floorplan-fault  passed   51
   ci: check-pins-fault       passed   35
   ci: scan                   passed   144
   ci: check-scan             passed   76
   ci: check-scan-fault       passed   79
   ci: 12 passed, 0 failed, 0 not run, in 54 min 41 s

The function and place steps took longer than in run ci-11 because they ran
at the lowest priority beside a 12-thread detailed route on 15 cores. The run
is over the 20-minute aim and inside the 180-minute limit; CI has not been
timed on an idle machine. No CI step runs the global route stage, which this
commit changed; its change was run in run close-1.
