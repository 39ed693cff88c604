Run rel-4: one supply pair a period, a converged route
======================================================

``make global-route`` started from a fresh clone of commit 2474522 at 8
threads. That commit has one VDD and VSS pair of 1.8 um M9 straps in each
9.6 um period in place of three pairs, so each rail has one stack of each net
a period in place of three. It also buffers the scan inputs after stitching,
gives the scan ports the shift mode's hold budgets while hold is repaired,
and keeps holes in the M8 straps 0.13 um clear of the other net's stacks.

Run rel-3's router left 3,946 of its 12,310 markers against VDD or VSS, most
of them shorts and spacing on M3 and M6 beside a stack. On the grid stage, in
a window of 100 x 50 um across the centre of the logic, supply shapes now
cover 0.3% of M3 against 1.0%, 0.6% of M5 against 1.9% and 0.5% of M7 against
1.5%, and the VDD rails carry 9,340 V2 cuts against 28,392. Every rail of both
nets still has a stack.

The global route
----------------

================================  ==========  ==========
figure                            rel-3       rel-4
================================  ==========  ==========
global placement                  25 min      22 min
routing resource, M2 to M7        4,607,277   4,857,861
M3 / M5 / M7 resource             839,295 /   894,725 /
                                  903,051 /   977,047 /
                                  505,562     577,830
first global route overflow       0           0
setup WNS at the first route, SS  -44.0 ps    -41.1 ps
setup WNS after repair, SS        +0.1 ps     +0.3 ps
hold WNS after repair, FF         +10.3 ps    +10.0 ps
cells after global route          72,774      73,118
================================  ==========  ==========

The drop estimate at placement rose to 3.87% on VDD and 3.44% on VSS, against
1.69% and 2.01% for the earlier grid, with the worst nodes at clock gates at
row ends (``u_coefficient_store/u_staging_gate``, 27.1 mV). Before the tree
each gate carries the switching of its whole gated clock net at one point, so
commit 87cbdd4 adds ``make ir-cts``, the same estimate on the built tree. It
gave 1.71% on VDD and 1.72% on VSS. Sign-off's drop is below.

The detailed route
------------------

The route stage ran at commit 8968dbd (the same route scripts and settings)
with ``ROUTE_ITERATIONS=6``, seven rounds, at 12 threads, in 88 minutes:

=====  =================  =================  ==========
round  markers, rel-3     markers, rel-4     time, rel-4
=====  =================  =================  ==========
0      60,904             36,883             25 min
1      30,039             11,593             27 min
2      28,889             10,938             17 min
3      12,310             1,340              9 min
4      --                 221                3 min
5      --                 73                 2 min
6      --                 46                 6 min
=====  =================  =================  ==========

The 46 markers are shorts, spacing and end-of-line rules on M2 and M3, 18 of
them against VDD or VSS, 35 of them in one 20 um square at x 120 to 140 um,
y 60 to 80 um in lane 0. The antenna check found no violation. Peak memory
was 30.3 GB.

Post-route repair
-----------------

On the extracted route, setup at SS was -108.7 ps (TNS -12,739.6 ps, 573
endpoints) and hold at FF -3.6 ps on one endpoint, with 66 pins over the
slew limit. The worst path runs from ``u_sequencer/writeback_kind[1]``
through a ``BUFx10`` that drives 53 loads in lane 1 (186.2 ps of wire to the
next gate) into the write crossbar.

The repair stage of commit 8968dbd repaired in one session (52 cells added,
219 resized or moved, estimate +0.3 ps setup and +10.1 ps hold) and routed
the 644 changed nets in a second session from the saved database and guide
file. Its router again took the whole design as new, reached 3,758,343
markers in its first round, printed ``Error2: bp.y() >= ep.y()`` for wires of
zero length, and crashed (segmentation violation). Extraction rewrites the
wires of the database that it reads, which the saved database then carried.

Commit d0c4090 repairs setup by swaps of threshold-voltage flavour alone,
which keep every footprint and pin, so nothing is routed again, and applies
the swaps to the unextracted route in a session of its own. On rel-4's route
it swapped 347 cells and moved none, and setup at SS came to +0.6 ps on the
same wires. Hold at FF (-3.6 ps) and the 66 slew pins stay as routed. That
stage ran in a scratch clone at commit d0c4090 on a copy of rel-4's
``12_route.odb`` at 4 threads, and its database, reports and logs were copied
into rel-4's build folder before ``make gds``.

Sign-offs
---------

``signoff run signoff/malabo_ftr.toml -j 6 --record`` first ran on the
final database of the unrepaired route (``FINAL_ROUTE=12_route.odb``), and
again with ``-j 8`` on the final database of the repaired route.

.. code-block:: text

   SIGNOFF FAIL malabo_ftr (not signed off): 22 passed; failed: clocks; open: routing, drc, lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

The line is the same for both runs. ``clocks`` fails only because its pending
row is stale: every clock item passes, port registers included.

=============  ======================  =====================================
check          unrepaired route        repaired route (the base)
=============  ======================  =====================================
setup, SS      -108.7 ps, 573          met
               endpoints
hold, FF       -3.6 ps, one endpoint   -3.6 ps, one endpoint
               (u_slope_ingest/entry_word[32] to a lane 1 SI pin)
shift hold     met (``scan_in`` buffered and repaired)
clocks         every item passes, port window and clock slew included
electrical     66 slew pins at SS, worst 381.6 ps; scan inputs buffered
routing, lvs   the 46 router markers; 9 LVS shorts
drc            M8.L.1 (126) and M8.S.1 (56), supply grid, 82 of 408 windows
ir             VDD 1.60%, VSS 1.90% against 3%
power          102.3 mW at TT over the workload frame (rel-3: 102.5 mW;
               rel-3's record first read 62.5 mW, a misread figure)
=============  ======================  =====================================

The own checks on the repaired base: ``check-final``, ``check-scan-shift``
and ``check-x-reset`` pass; ``check-clocks`` fails (skew 126.2 ps at SS,
latest sink 378.7 ps, coefficient SRAMs up to 42.3 ps after the mean).
Moving the SRAM hanging ahead of the gate sizing was tried on rel-4's scan
database and did not balance the tree; the staging branch still moved 33 ps
in legalization. ``signoff run --release`` was started on both
configurations and stopped, so that the ECO revision could be rebuilt; that
rebuild's route was stopped by a memory guard, and the ECO revision stays
that of run eco-4. CI passed from a fresh clone of commit bfe5b4f, 12 steps
in 90 min 2 s at low priority beside the sign-off runs (run ci-10).
