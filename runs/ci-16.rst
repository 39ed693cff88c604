Run ci-16: CI at the commit of the date record fix
==================================================

``.ci/run`` ran from a fresh clone of commit 07b1aef with an empty
``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` only), at ``nice 19`` beside run rel-9's synthesis,
placement and clock tree at 8 threads, on a machine of 15 cores. Every
step passed:

.. code-block:: text

   ci: model                  passed   4
   ci: function               passed   278
   ci: place                  passed   1333
   ci: place-timing           passed   20
   ci: drop                   passed   115
   ci: early                  passed   83
   ci: check-floorplan        passed   22
   ci: check-floorplan-fault  passed   31
   ci: check-pins-fault       passed   21
   ci: scan                   passed   79
   ci: check-scan             passed   30
   ci: check-scan-fault       passed   36
   ci: 12 passed, 0 failed, 0 not run, in 25 min 3 s

25 min 3 s, against ci-15's 25 min 21 s on the same kind of machine: the
place step (22.2 minutes) is most of it. The run is over the 20-minute aim
and well inside the 180-minute limit. The steps end at scan, so CI does not
run the route fix or ECO stages.
