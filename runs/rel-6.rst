Run rel-6: make signoff from a clean clone, hung after the base's GDS
=====================================================================

``make signoff`` from a fresh clone of commit 54a2313 (the flow of commit
732ce2e: placement density 0.55, fanout limit 24 at placement repair),
``build/`` a link to an empty folder, 8 threads to the global route and 12
for the routing stages, on a machine of 15 cores and 47 GB. It started at
20:58 and reached the base's GDS at 22:37. Then it hung, and was stopped at
22:45: the route fix's route had no marker and no slew miss, so the stage
copied the route with Tcl's ``file copy``, which kept the source's date to
the second. The next make, the base's sign-off half under the route lock,
read ``12_route.odb`` as older than the route and ran the route fix again;
that waited for the lock which its own parent held, and so did the ECO
revision's flow. Commit d13a02c mends both (the copy takes the current
time; ``make signoff`` runs ``make -q gds`` before it takes the lock).

The base's own checks and ``signoff run signoff/malabo_ftr.toml -j 8``
then ran stage by stage on the same build, after its dates were set in
stage order by ``touch`` (``make -q gds`` gave 1 before and 0 after), so
this is not the uninterrupted run from a clean checkout that counts; run
rel-8 is. Its final DEF is byte for byte rel-8's, whose layout picture
``rel-8.png`` serves for both.

Stages
------

====================  ========  ============================================
stage                 ended     figures (times are the files' and logs' dates)
====================  ========  ============================================
synthesis             21:00     72,101 cells
floorplan to grid     21:03
global placement      21:18
placement repair      21:20
scan, clock tree      21:31     setup -0.2 ps SS, hold +10.0 ps FF, 75,198
                                cells
global route          21:42     overflow 0; first route setup -31.7 ps SS,
                                after repair +0.1 ps SS, hold +10.2 ps FF,
                                75,926 cells, 9,412.1 um2
detailed route        22:29     no marker after the tenth round (46 min)
route fix             22:33     probe: worst slew 308.8 ps SS, 245.0 TT,
                                240.5 FF, no pin over 310.4 ps and no
                                marker, so the route stays as it is
route repair          22:35     374 flavour swaps
final, GDS            22:37
====================  ========  ============================================

Markers after each round of the detailed route:

.. code-block:: text

   rel-6  36319 10400 9424 914 109 55 29 10 10 0
   pd-1   35524 10026 9341 863 166 45 22 18 18 0

The two differ a little from synthesis on (pd-1 started from close-1's
grid database on the earlier machine: 75,762 cells at the global route
against 75,926 here).

Own checks
----------

``check-final`` (79 passed), ``check-scan-shift`` (all 8 chains) and
``check-x-reset`` pass. ``check-clocks`` fails as before (pending
``clock_skew``): register skew 135.0 ps at SS and 95.6 ps at FF, latest
sink 384.2 ps, and the SRAMs up to 41.0 ps (SS) and 48.1 ps (FF) after
the register mean, the coefficient SRAMs the latest.

Sign-off
--------

``signoff run`` without ``--record``: **SIGNOFF FAIL, 26 passed**; failed
``routing``, ``lvs`` and ``record``, not applicable ``lock``, ``frozen``,
``antenna``, ``rebuilt`` and ``levels``.

* ``routing`` and ``lvs`` failed only on their pending rows, under which
  nothing failed: 0 router violations, and the layout matches its netlist.
  Commit 0c551b9 removes both rows.
* ``record``: cell area 9,412.1 um2 and wire length 868,522 um against the
  recorded 9,217.3 and 829,020 (close-1's), over the 2% band; a run with
  ``--record`` writes the new figures.
* ``slack`` passes, 39 of 39: setup +2.1 ps at SS, +158.2 at TT, +233.8 at
  FF; hold +24.6 ps at SS, +15.1 at TT, +2.4 at FF; shift mode setup
  +451.9 ps at SS, hold as in func.
* ``electrical`` passes 13 of 13 at every corner, with no route fix.
* ``drc`` passes (0 violations beyond the stock block's 47,489 markers),
  ``clocks`` (clock slew 47.8 ps, port skew 46.6 ps), ``ir`` (1.97%,
  13.8 mV), ``power`` (102.9 mW), ``sdc``, ``constrained`` (29,850
  endpoints), ``exceptions``, ``gatesim``, ``equiv``, ``mutants`` and the
  rest pass.

Figures: die 233.55 x 168.48 um (39,348.5 um2, aspect 1.386), 75,926
cells, 9,412.1 um2 of cells, utilisation 55.3%, wire 868,522 um, 983,738
vias.

Run rel-7, ``make signoff`` from a clean clone of commit d13a02c, started
at 22:46 and was stopped in its detailed route at 23:12, once this sign-off
had shown that its base would fail on the two stale pending rows; run
rel-8 (commit 0c551b9) replaced it.
