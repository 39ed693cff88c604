Run rel-3: narrow supply stacks and a bounded route
===================================================

``make signoff`` started from a fresh clone of commit 3441f54 at 8 threads.
That commit keeps every supply via stack two cuts wide. Run rel-2's stacks
were as wide as their M9 straps and covered 3.0 um of each 9.6 um period on
M3 to M8. Measured on the grid database over a band across the centre of the
logic, the narrow stacks take 9.1% of the M3 tracks against 28.8%, 8.9% of
M5 against 28.5% and 9.4% of M7 against 29.0%. Over a coefficient SRAM, M5
and M7 go from 26.3% and 26.8% to 9.1% and 9.7%.

The global route gained 12.7% of routing resource and ended with no overflow
after its extra iterations. After repair, setup at SS was met:

.. code-block:: text

   Total          4607277       1435142           31.15%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:12:19

===================================  ============  ============
figure                               rel-2         rel-3
===================================  ============  ============
global placement                     9 min 55 s    25 min
routing resource, M2 to M7           4,089,581     4,607,277
first global route overflow          0             0
setup WNS at the first route, SS     -21.0 ps      -44.0 ps
hold WNS at the first route, FF      -10.5 ps      -10.7 ps
setup WNS after repair, SS           -8.0 ps       +0.1 ps
hold WNS after repair, FF            +10.2 ps      +10.3 ps
cells after global route             72,748        72,774
``core_clk`` skew at the tree, SS    113.4 ps      113.4 ps
===================================  ============  ============

The detailed route
------------------

The router started at 8 threads with no bound on its rounds from the commit
(8 rounds). Its first round was at 60% with 32,805 markers after 23 minutes,
which put eight rounds past the end of the working day. The run was stopped
there, and the route stage was started again from the saved global route
with the router at 12 threads (commit ce96441) and ``ROUTE_ITERATIONS=3`` on
the command line. The post-route repair ran with ``ROUTE_ITERATIONS=1``.

=====  =================  =================  ==========
round  markers, rel-2     markers, rel-3     time, rel-3
=====  =================  =================  ==========
0      89,880             60,904             23 min
1      51,443             30,039             35 min
2      51,729             28,889             29 min
3      30,376             12,310             35 min
=====  =================  =================  ==========

``-droute_end_iter 3`` names the last round, counted from 0, so the stage
ran four rounds, not the three intended. The stage then wrote
``12_route.odb`` without adding antenna diodes, because markers were left,
and the antenna check found no violation.

After round 0 the narrow stacks show where they helped. Shorts on M3 fell
from 15,033 to 5,204, while end-of-line keep-outs on M2 stayed at 15,099
against 16,461. Those keep-outs, shorts on M3 and spacing on M6 lead after
round 1:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       27    450      0   2055      0    648      0    527      0   3045      0    284
   Short                0   1692     51   4522     39   1119      7    106      1    304      3     30
   eolKeepOut           0   6213      0   1278      0   2791      0    553      0    430      0     46
   [INFO DRT-0267] cpu time = 06:26:24, elapsed time = 00:34:41, memory = 27971.49 (MB), peak = 32541.92 (MB)

After round 3 the markers lie in the centre band under the coefficient row,
x 60 to 160 um and y 20 to 80 um, and most thickly at x 120 to 140 um,
y 60 to 80 um (1,957 markers in that 20 um square), under the mouth of the
channel between coefficient SRAMs 2 and 3:

.. code-block:: text

   2277 ('Lef58EolKeepOut', 'M2')
   1528 ('Short', 'M3')
   1246 ('Short', 'M2')
   1212 ('Lef58EolKeepOut', 'M4')
    897 ('Metal Spacing', 'M6')

Post-route repair
-----------------

On the extracted route, before repair, setup at SS was -140.6 ps (TNS
-45,212.2 ps) and hold at FF -3.4 ps, with 329 pins over their slew limit.
The worst path runs from ``u_sequencer/writeback_half`` through a
``BUFx6f`` that drives 85 loads of lane 1 (82.4 fF, 186.6 ps slew) into the
write crossbar. Repair took the estimate to 0.0 ps setup and +10.0 ps hold
(73 slew pins left) with 229 cells added and 934 resized or moved, and
destroyed the wires of 2,579 nets. Its detailed route then read a guide for
every one of the 72,774 nets, assigned tracks to 366,974 vertical and
265,010 horizontal wires, that is, the whole design over its existing
wires, and reached 1,610,080 markers 30% into its first round at 39.3 GB.
It was stopped before the machine ran out of memory, and no
``12_route_repair.odb`` exists.

Commit 5d0078b clears the guides of every net that keeps its wires before
this route and before the ECO route. In the ECO revision's route of this run
the router then took 322 nets and assigned tracks to 4,181 vertical and
3,744 horizontal wires. The repair stage has not yet run with that change.

Final database and own checks
-----------------------------

The final stage filled the detailed route itself (``make gds
FINAL_ROUTE=12_route.odb``, commit b90342f). Its own timing on the extracted
wires is that of the unrepaired route. The own checks ran on it one by one
with the same setting:

========================  =======  =============================================
check                     result   detail
========================  =======  =============================================
``check-final``           pass     79 passed, 0 failed
``check-scan-shift``      pass     every chain back after its stitched length
``check-x-reset``         pass     no unknown control output after reset
``check-clocks``          fail     ``core_clk`` skew 113.4 ps at SS, latest sink
                                   364.6 ps, 9 of 14 SRAMs after the register
                                   mean, up to 33.7 ps; ``fabric_clk`` passes
========================  =======  =============================================

``check-clocks`` ran without a SPEF (``CLOCK_SPEF`` empty), so its figures
use placement parasitics on the clock nets.

A dry run of ``make -n signoff-base``, whose recipe calls make and so runs
as a whole, started ``signoff run signoff/malabo_ftr.toml -j 8 --record`` for
real. That run ended after 50 minutes without a report, when the session's
shell job that held it ended, and the sign-off run below was started again
on its own.

Sign-off
--------

``signoff run signoff/malabo_ftr.toml -j 6 --record`` on the final database
(the own checks above were run separately). The lines below are the run's
own:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 626 s
   OPEN  electrical   6 of 13 items passed, 1128 s
   OPEN  slack        34 of 39 items passed, 1133 s
   OPEN  clocks       14 of 16 items passed, 1901 s
   PASS  gatesim      22 of 22 items passed, 2721 s
   OPEN  drc          3 of 26 items passed, 3247 s
   PASS  ir           2 of 2 items passed, 3259 s
   PASS  mutants      2 of 2 items passed, 3428 s
   OPEN  routing      4 of 39 items passed, 3489 s
   SIGNOFF FAIL malabo_ftr (not signed off): 21 passed; failed: crossings; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

=============  ================================================================
check          figure
=============  ================================================================
slack          func setup at SS -140.6 ps, 1,305 of 14,619 endpoints, worst
               from ``u_sequencer/writeback_half`` into the write crossbar;
               func hold at FF -3.4 ps; shift hold at SS -116.7 ps at
               ``scan_in[3]``
clocks         port register window 57.9 ps at SS and 50.9 ps at TT against
               50 ps, one of 783 port registers (``u_sequencer/layer_last_q``)
electrical     321 pins over the 320 ps slew limit at SS, worst 413.2 ps;
               8 ``scan_in`` ports reach logic without a buffer
drc            23 rules that stock blocks do not break, on 82 of the die's 408
               windows, most of them beside x 124 um, y 70 um
lvs            375 shorts, VDD to VSS among them
ir             VDD 0.90%, VSS 1.03% worst static drop, against 3%
power          102.5 mW over the workload frame, 79.6 mW of it SRAMs
               (estimate); this row read 62.5 and 39.6 mW until the
               sign-off log was read again, which gives 102.49 mW
crossings      failed on the shift-mode reset entry, which sign-off 1.6d no
               longer searches and so matched nothing; with the entry removed
               (commit bd99bf0) ``--only crossings`` passed, 6 of 6
mutants        passed, with two survivors in control logic, ``rtl/lane.sv``
               line 205 (``load_row && load_half == half[0]`` stuck at 1) and
               ``rtl/coefficient_store.sv`` line 97 (``host_write`` inverted),
               which have no better test yet
=============  ================================================================

The slack, slew and hold misses are those of a route without post-route
repair. The repair's estimate before it was stopped had setup at 0.0 ps and
hold at +10.0 ps.

``signoff run --release`` was started on the base and stopped after a
minute, because it runs every check again and would not have ended in the
session.
