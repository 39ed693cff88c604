Run ci-11: CI at the commit of run rel-5
========================================

``.ci/run`` ran from a fresh clone of commit bbea734 with an empty ``HOME``
(``env -i`` with ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` only), at nice
10, beside run rel-5's ``make signoff`` (synthesis, placement and scan, 8
threads). Every step passed:

.. code-block:: text

   ci: model                  passed   7
   ci: function               passed   493
   ci: place                  passed   2462
   ci: place-timing           passed   44
   ci: drop                   passed   299
   ci: early                  passed   195
   ci: check-floorplan        passed   46
   ci: check-floorplan-fault  passed   58
   ci: check-pins-fault       passed   49
   ci: scan                   passed   204
   ci: check-scan             passed   58
   ci: check-scan-fault       passed   78
   ci: 12 passed, 0 failed, 0 not run, in 47 min 52 s

The place step holds most of the time: it ran beside rel-5's own global
placement, both at 8 threads on 15 cores. The run is over the 20-minute aim
and inside the 180-minute limit; CI has not been timed on an idle machine.
