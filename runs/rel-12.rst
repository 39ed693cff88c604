Run rel-12: both revisions from one make signoff, the clock wires kept
=====================================================================

``make signoff`` in a fresh clone of commit 6e82e88, whose build folder held
run rel-11's base and nothing of the ECO revision. Every base stage was up
to date by content (``make -q gds`` returned 0 before the run), so the run
signed the base off again on rel-11's final database and built the ECO
revision on it from the patched RTL's synthesis onwards. Routing stages ran
at 12 threads, the other stages at 8, the sign-off runs at 8 with
``--record``. One invocation, 13:23 to 16:21, not moved forward.

Cause
-----

Run rel-11e's revision routed every signal and clock net again, in its
ECO route and in its route fix's route, so the base's ``core_clk`` trunk and
leaves were laid anew, and the ``[frozen]`` table's ``clock_tree`` item,
which compares the tree's cells, places and sinks, passed. Commit 6e82e88
keeps every clock net's wires but the leaves that the new flops join: the
ECO route drops only the signal nets' and those leaves' wires and gives the
other clock nets no guide, and the route fix and route clean run from a
copy of ``flow/`` with ``eco/clock_wires.patch`` applied, which does the
same. ``make check-eco-clock-wires`` compares every clock wire and via with
the base's. On rel-11e's revision it fails:

.. code-block:: text

   base: 472 clock nets, 0 without wires, 59076 shapes: M2=3045 M3=8910 ...
   revision: 472 clock nets, 0 without wires, 59434 shapes: M2=3010 M3=8909 ...
   check-eco-clock-wires: FAIL, 78638 clock wire shapes differ from the base's

It also fails on rel-11's base with one 0.5 um M4 piece added to
``clknet_leaf_10_core_clk`` (``make check-eco-clock-wires-fault``), and
passes between rel-11e's repair and route hold databases, whose route kept
every other net's wires.

Stages
------

======================  ========  ==========================================
stage                   ended     figures
======================  ========  ==========================================
base sign-off run       13:55     SIGNOFF PASS, 29 passed (rel-11's
                                  figures); check-clocks fails
edit                    13:30     164 cells added, 12 removed, 1 moved;
                                  3 new flops on 2 leaves
                                  (``clknet_leaf_50_core_clk``,
                                  ``clknet_leaf_57_core_clk``); 472 clock
                                  nets kept, 9 of them crossing new cells;
                                  768 signal nets crossing new cells routed
                                  again
ECO route               14:55     74,130 nets' wires dropped, 75,233 nets
                                  routed, 56 min from the end of the base's
                                  sign-off run, peak 31.1 GB, 0 markers
                                  after the tenth round, no antenna
                                  violation
route fix               15:49     probe: 22 pins over 310.4 ps at SS on the
                                  nets of 3 drivers; 3 drivers sized up
                                  (none on a kept clock net), 14 nets
                                  crossing them routed again; route of
                                  every signal net, 48 min, 0 markers after
                                  the twelfth round
route clean             15:50     no marker, no capacitance miss: copied
repair                  15:53     158 flavour swaps
route hold              15:55     no endpoint under 2 ps: copied
final, GDS              15:57
own checks              16:06     see below
ECO sign-off run        16:21     SIGNOFF PASS, 30 passed
======================  ========  ==========================================

Markers after each round:

.. code-block:: text

   ECO route   38178 7347 5195 740 272 63 16 15 15 0
   route fix   38394 7556 5152 756 183 47 14 11 11 1 1 0

The revision's own checks: ``check-eco-final`` passed, ``check-eco-grid``
found the 135,342 supply shapes equal to the base's, and
``check-eco-clock-wires`` passed:

.. code-block:: text

   check-eco-clock-wires: the revision's clock wires equal the base's, but
   for the leaves clknet_leaf_50_core_clk clknet_leaf_57_core_clk

Every scan chain shifts, and no control output is unknown after reset.
``check-eco-clocks`` fails as on the base (pending ``clock_skew``).
``make signoff`` therefore ended with ``failed revisions: eco base``, on
``check-clocks`` and ``check-eco-clocks`` alone.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS malabo_ftr: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record
   SIGNOFF PASS malabo_ftr_eco: 30 passed; not applicable: antenna,
   rebuilt, levels, record

==========================  =================  =================
figure (ECO revision)       rel-11e            rel-12e
==========================  =================  =================
clock wire shapes changed   78,638             0 (2 leaves
                                               excepted)
setup, SS / TT / FF         +2.1 / +151.0 /    +2.1 / +155.5 /
                            +224.5 ps          +227.8 ps
hold, SS / TT / FF          +16.9 / +9.9 /     +15.8 / +9.6 /
                            +2.1 ps            +2.3 ps
slew, worst at SS           307.3 ps           298.0 ps
capacitance, worst          18.4 fF            18.4 fF
clock slew, TT              40.8 ps            41.8 ps
port skew, core_clk, SS     40.6 ps            39.7 ps
core_clk arrival, SS        281.0 ps           271.2 ps (base 273.4)
cells added / moved         165 / 2            164 / 2
counted against 300         167                166
flavour swaps (resized)     265                157
vias                        987,015            940,825
routing, DRC, LVS           pass               pass
drop, VDD / VSS             1.74 / 1.97%       1.74 / 1.97%
power at TT                 103.0 mW           102.9 mW
==========================  =================  =================

The figures are in ``runs/signoff.csv``. The ``[frozen]`` table passed 11
of 11, ``placement`` with 14 changes excepted and ``clock_tree`` with
the 3 new flops; ``make eco-except`` listed 17 names, the edit's 16 and
``u_coefficient_store/_3685_``, which the route fix sized and legalized
one row off. The
revision has 46,190 fewer vias than rel-11e's (47,224 fewer than the
base's) for 3,791 um less wire than rel-11e's; the cause was not traced.
The arrival row is the sign-off run's ``clock_arrival`` figure.

Views
-----

``make views VIEW_DB=build/malabo_ftr_eco`` ran beside the sign-off run
(16:06 to 16:14, 2 threads). ``core_clk`` reads 209.3 to 353.1 ps at SS
(base 211.5 to 354.7) and a mean register arrival of 262.4 ps (base
264.6); ``fabric_clk``, which no new flop joins, reads 76.4 to 93.3 ps
(base 77.6 to 95.3). With the clock wires equal, the arrivals still move
because the signal wires beside them are routed again: the clock nets'
extracted capacitance in the SS view is 3,363.4 fF against the base's
3,393.5 fF, and ``fabric_clk``'s 42.9 fF against 45.1 fF.

Open at the end of this record
------------------------------

- ``check-clocks`` and ``check-eco-clocks`` fail on the ``core_clk`` tree
  of both revisions (pending ``clock_skew``), so ``make signoff`` fails.
- The ``[frozen]`` table cannot compare the grid on M1 to M7 (pending
  ``tool:`` row ``eco_grid_below_V7``); ``check-eco-grid`` does.
- Hold at FF is +2.3 ps in the revision and +3.9 ps in the base.

The ``tool:`` row
-----------------

A copy of the revision's configuration with ``layers`` set to every layer
and via from M1 to M9 ran with ``--only frozen`` on this revision (signoff
1.6d): V7, M8, V8 and M9 passed with 0 changes, and every layer and via
from M1 to M7 failed, with 60,829 (M2) to 3,136 (V6) changes. These are
the signal nets' wires, which the ECO routes again: the two own checks
find the clock and supply shapes equal to the base's. The row
``eco_grid_below_V7`` stays, and ``check-eco-grid`` stands in for it.
