Runs
====

Each row is one run of the flow at 8 threads. Up to placement, slack is at SS
with parasitics estimated from placement and ideal clocks, so hold is not yet
meaningful. From the clock tree on, clocks are propagated, setup is at SS and
hold is the worse of SS and FF. The global-route rows use parasitics from the
route guides, and no run has been detailed-routed, so there is no DRC figure.
Cell area counts standard cells without taps. A record of each run that
decided something is beside this file.

========  ====================  ===========================  ========  ==========  =========  ========  ======  ==============
run       commit                stage reached                WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC     cell area (um2)
========  ====================  ===========================  ========  ==========  =========  ========  ======  ==============
place-1   9fcd144               global placement, stopped    --        --          --         --        --      8,294.9 [1]_
place-2   1808bea, work tree    detailed placement, failed   -236.3    --          --         --        --      --
place-3   1808bea, work tree    detailed placement, failed   --        --          --         --        --      --
place-4   1808bea, work tree    drop estimate, failed        -268.2    -349,603.7  8.8        --        --      --
place-5   dbc3c41, work tree    complete                     --        --          --         --        --      --
place-6   dbc3c41, work tree    complete                     -18.1     -22.9       7.6        --        --      8,575.7
place-7   1b5c068, clean        complete                     -35.9     -298.4      7.4        --        --      8,622.2
scan-1    8efa93f, work tree    scan                         --        --          --         --        --      --
cts-1     8efa93f, work tree    clock tree [2]_              -44.0     -620.4      -26.8      --        --      --
cts-2     8efa93f, work tree    clock tree                   -22.2     -142.1      -62.7      --        --      --
cts-3     8efa93f, work tree    clock tree                   -0.4      -0.4        10.0       --        --      9,741.5
route-1   8efa93f, work tree    global route, failed         --        --          --         --        --      --
grid-1    8efa93f, clean        complete [3]_                4.6       0.0         7.5        --        --      8,643.6
grid-2    8efa93f, work tree    complete [3]_                4.6       0.0         7.5        --        --      8,643.6
route-2   8efa93f, work tree    global route, stopped [4]_   -0.7      -1.0        10.0       --        --      9,887.4
route-3   8efa93f, work tree    global route                 -588.9    -84,895.2   -36.1      163,648   --      9,887.4
route-4   8efa93f, work tree    global route [6]_            -999.2    -236,270.7  -98.5      7,402     --      9,887.4
ci-2      c3a5c55, clean        scan [5]_                    -35.9     -298.4      7.4        --        --      8,622.2
route-5   570fe6a, clean        global route, stopped [7]_   -390.7    -124,663.9  -48.4      12,823    --      9,925.2
route-6   22c6222, clean        global route, stopped [7]_   -495.2    -201,114.8  -102.4     6,674     --      9,887.4
route-7   ff012a0, work tree    global route, stopped [8]_   -169.4    --          --         --        --      --
floor-1   22c6222, work tree    global route, stopped [7]_   -215.0    -98,280.4   -49.0      20,364    --      10,010.1
floor-2   3883fae, work tree    global route, stopped [7]_   -234.7    -28,684.7   -93.2      9,161     --      --
floor-3   3883fae, work tree    global route, stopped [7]_   -446.5    -197,445.8  -94.4      2,733     --      --
ci-3      0cae800, clean        scan [5]_                    --        --          --         --        --      --
pass-1    0319eaa, clean        sign-off [9]_                -126.8    --          -6.4       5,962     9,142   10,011.2
floor-4A  0b0b2d6, work tree    global route, stopped [7]_   -589.6    -238,754.8  -70.3      6,955     --      --
floor-4B  0b0b2d6, work tree    global route, stopped [7]_   -334.6    -208,795.4  -36.0      20,035    --      --
floor-4C  0b0b2d6, work tree    global route, stopped [7]_   --        --          --         33,827    --      --
floor-4K  0b0b2d6, work tree    global route, stopped [7]_   -695.4    -393,705.8  -45.2      2,360     --      --
floor-4L  0b0b2d6, work tree    global route, stopped [7]_   -270.2    -150,988.8  -50.9      789       --      --
cts-4     0b0b2d6, work tree    clock tree [2]_              -1.8      --          10.0       --        --      --
eco-1     pass-1 database       global route [10]_           -2.1      --          10.0       --        --      10,024.1
ci-4      0b0b2d6, work tree    scan [5]_                    --        --          --         --        --      --
rel-1     4af9ad6, clean        detailed route, stopped      -421.0    -212,281.3  -40.0      928       --      9,484.7
ci-5      4af9ad6, clean        scan [5]_                    --        --          --         --        --      --
floor-5   768d03a, work tree    global route, stopped [7]_   -539.2    --          -70.8      1,606     --      --
ci-6      4547073, clean        scan [5]_                    --        --          --         --        --      --
route-8   4547073, clean        global route, stopped [7]_   -384.5    --          -51.5      904       --      --
place-8E  0a0a190, work tree    global route, stopped [7]_   -21.0     -300.5      -10.5      0         --      --
cts-5     0a0a190, work tree    global route, stopped [7]_   -440.8    -297,357.1  -51.5      900       --      9,399.9
ci-8      788bd47, clean        scan [5]_                    --        --          --         --        --      --
rel-2     d39f613, clean        detailed route [11]_         -8.0      -8.0        10.2       0         --      9,151.7
eco-2     rel-2 database        global route [10]_           -0.3      --          10.0       --        --      --
ci-9      3441f54, clean        scan [5]_                    --        --          --         --        --      --
rel-3     ce96441, clean        sign-off [12]_               -140.6    -45,212.2   -2.3       0         12,310  9,153.7
eco-3     rel-3 database        ECO GDS [13]_                -0.3      --          10.0       --        19,339  --
ci-10     bfe5b4f, clean        scan [5]_                    --        --          --         --        --      --
rel-4     2474522 to d0c4090    sign-off [14]_               met       met         -3.6       0         46      9,178.4
eco-4     rel-4 database        sign-off [13]_               -195.7    --          -3.6       --        5,940   --
grid-3    11d8282, scratch      power grid [15]_             --        --          --         --        --      --
cts-6     6c9cfa3, scratch      global route [16]_           +0.1      0.0         10.2       0         --      9,184.9
repair-1  6c9cfa3, scratch      post-route repair [17]_      +0.6      0.0         2.5        --        46      9,178.4
gr-1      bbea734, scratch      global route [16]_           +0.1      0.0         10.2       0         --      9,187.5
ci-11     bbea734, clean        scan [5]_                    --        --          --         --        --      --
rel-5     bbea734 to 335c11a    sign-off [18]_               met       met         -14.5      0         0       9,132.0
hold-1    010224a, scratch      post-route repair [19]_      0.0       0.0         -10.3      --        0       --
eco-5     rel-5 database        ECO, stopped [13]_           -22.3     --          10.1       --        --      --
fanout-1  37f4132 + branch       global route [20]_           +0.1      0.0         10.2       0         --      9,333.7
ci-12     3a58b98, clean        scan [5]_                    --        --          --         --        --      --
close-1   37f4132, rel-5 tree   sign-off [21]_               -0.009    -0.009      +2.4       0         1       9,217.2
close-2   fbae39b to 11e5d0c    sign-off [22]_               +2.0      0.0         +2.4       --        1       9,217.3
fix-3     11e5d0c, scratch      route fix [23]_              --        --          --         --        --      --
close-3   11e5d0c, fix-3 route  sign-off, stopped [24]_      --        --          --         --        --      --
fix-4     38ef7fb, scratch      route fix [23]_              --        --          --         --        23      --
ci-13     6c7089a, clean        scan [5]_                    --        --          --         --        --      --
fix-5     7b9e58d work tree     route fix [25]_              --        --          --         --        6       --
fix-6     7b9e58d, scratch      route fix [23]_              --        --          --         --        5       --
close-4   7b9e58d, fix-6 route  sign-off [26]_               +2.1      0.0         +2.4       --        5       9,222.9
gr-7      bc10070 + work tree   global route [27]_           -18.9     -110.7      +10.4      --        --      9,217.2
eco-6     6c7089a to 4955ac6    ECO sign-off [28]_           +2.1      0.0         +3.1       --        3       9,230.1
rel-b4    1e39771, close-4      release sign-off [29]_       +2.1      0.0         +2.4       --        5       9,222.9
ci-14     add05f0, clean        scan [5]_                    --        --          --         --        --      --
clear-1   e90b8ac, close-4      route fix, stopped [30]_     --        --          --         --        224     --
eco-7     9893193, close-4      ECO route fix stopped [31]_  -22.8     --          10.1       --        5       --
pd-1      9893193 + branch      route fix [32]_              +0.2      0.0         +9.9       0         --      9,404.3
ci-15     1598d1b, clean        scan [5]_                    --        --          --         --        --      --
rel-6     54a2313, clean        sign-off [33]_               +2.1      0.0         +2.4       0         0       9,412.1
rel-8     0c551b9, clean        sign-off, PASS [34]_         +2.1      0.0         +2.4       0         0       9,412.1
eco-8     54a2313, rel-6        ECO route fix, lost [35]_    -11.9     --          +4.9       --        483     --
ci-16     07b1aef, clean        scan [5]_                    --        --          --         --        --      --
rel-9     05630a1, clean        sign-off, PASS [36]_         +2.1      0.0         +3.0       0         0       9,444.6
rel-9e    05630a1, clean        ECO sign-off, FAIL [37]_     +2.2      --          -9.2       --        3       9,457.6
eco-9     5a8eb23 + route fix   ECO route fix, killed        --        --          --         --        --      --
rel-r9    05630a1, rel-9        release sign-off [38]_       +2.1      0.0         +3.0       0         0       9,444.6
rel-r9e   05630a1, rel-9e       release sign-off [38]_       +2.2      --          -9.2       --        3       9,457.6
eco-10    f42c7fa's edit        ECO route [39]_              -50.2     --          +10.0      --        5       --
eco-11    fcc41fe's edit        ECO edit [39]_               -38.0     --          +9.9       --        --      --
eco-12    rel-9's base          incremental global route     --        --          --         --        --      --
rel-10    f42c7fa, fcc41fe      sign-off, PASS [40]_         +2.1      0.0         +2.4       0         0       9,412.1
rel-10a   fcc41fe, rel-10       ECO route fix stopped [41]_  -11.9     --          +4.9       --        6,027   --
rel-10b   c3714d3, rel-10       ECO route fix stopped [41]_  -11.9     --          +4.9       0         6,601   --
ci-17     6a85852, clean        scan [5]_                    --        --          --         --        --      --
fn        0ecfc8d, clean        function checks [42]_        --        --          --         --        --      --
fz        d26bf54, rel-11 scan  frozen probe [43]_           --        --          --         --        --      --
rel-11    1ff323d to e9853e6    sign-off, PASS [44]_         +2.1      0.0         +3.9       0         0       9,419.4
rel-11e   e9853e6 to f357248    ECO sign-off, PASS [45]_     +2.1      0.0         +2.1       --        0       9,434.1
rel-r11   f357248, rel-11       release sign-off [46]_       +2.1      0.0         +3.9       0         0       9,419.4
rel-r11e  f357248, rel-11e      release sign-off [46]_       +2.1      0.0         +2.1       --        0       9,434.1
ci-18     3d317c2, clean        scan [5]_                    --        --          --         --        --      --
rel-12    6e82e88, rel-11       sign-off, PASS [47]_         +2.1      0.0         +3.9       0         0       9,419.4
rel-12e   6e82e88, rel-11       ECO sign-off, PASS [47]_     +2.1      0.0         +2.3       --        0       9,434.0
ci-19     6e82e88, clean        scan [5]_                    --        --          --         --        --      --
rel-13    6fbdb7c to b37224d    sign-off, FAIL [48]_         +2.1      0.0         +2.2       0         0       9,425.6
rel-14    88db687, 5d23487      sign-off, PASS [49]_         +2.1      0.0         +3.3       0         0       9,419.4
rel-14e   88db687, 5d23487      ECO sign-off, PASS [49]_     +2.1      0.0         +3.2       --        0       9,434.0
rel-14p   5d23487, rel-14e      route hold probe [50]_       +3.3      --          --         --        0       --
========  ====================  ===========================  ========  ==========  =========  ========  ======  ==============

.. [1] after synthesis
.. [2] on a placed database from another build of the same flow
.. [3] at 4 threads, whose placement differs from that of the 8-thread runs
.. [4] figures after the clock tree, as global routing was stopped
.. [5] the CI's own steps from a fresh clone, placement figures at 8 threads
.. [6] the router's layer adjustment at 0.25 in place of 0.5
.. [7] figures of the first global route, before repair
.. [8] setup at SS after setup repair on the routed parasitics, stopped in
   hold repair
.. [9] ``make signoff`` from a fresh clone; slack and DRC from the sign-off
   run, overflow from the first global route, two router rounds
.. [10] the ECO script's own figures with placement parasitics, on a copy of
   run pass-1's final database (eco-1) or of run rel-2's global route
   database (eco-2)
.. [11] ``make signoff`` from a fresh clone; slack after repair at global
   route, overflow of the first global route; the detailed route had not
   converged when this row was written (see its record)
.. [12] ``make signoff`` from a fresh clone, stopped in the first router round
   and continued stage by stage at commit ce96441 with the router's rounds
   bounded on the command line; slack of the detailed route on extracted
   wires, without post-route repair, overflow of the first global route,
   router markers after the detailed route stage (see its record)
.. [13] the ECO script's own slack with placement parasitics; router markers
   after the ECO route's single round; eco-4's slack from its sign-off
.. [14] a fresh clone to global route at 2474522, route at 8968dbd, the
   swap-only repair of d0c4090 in a scratch clone; slack from the sign-off
   run on the repaired route (setup met), router markers after seven rounds
.. [15] the power grid stage alone on rel-4's pin placement, several strap
   settings; the DRC column is left out, since only M8 was checked (see its
   record)
.. [16] the clock tree and global route stages on rel-4's scan database
.. [17] the post-route repair alone on rel-4's detailed route; slack on the
   extracted route after repair, the router markers of rel-4's route
.. [18] ``make signoff`` from a fresh clone of bbea734 to the detailed route;
   the post-route repair aborted and ``make signoff-base`` ran again from the
   route at 335c11a; slack from the sign-off run (setup +0.03 ps), overflow
   of the first global route, router markers after 17 rounds
.. [19] the post-route hold pass alone on rel-5's repaired route; slack on
   the extracted route after it
.. [20] a scratch clone on rel-5's global placement database, with a
   fanout limit that the flow does not keep
.. [21] rel-5's clock tree database in a fresh clone of 37f4132, ``make
   signoff-base`` from the global route on; slack from the sign-off run,
   router markers after 21 rounds
.. [22] close-1's detailed route in a fresh clone, ``make signoff-base``
   from the route fix stage on, brought forward over four commits (see its
   record); slack from the sign-off run (setup and hold met); router
   markers after the route fix
.. [23] the route fix stage alone in a scratch folder, on close-2's fixed
   route (fix-3, fix-4) or close-1's detailed route (fix-6); router markers
   after its route (fix-3 reported none, but left 76 nets without wires)
.. [24] fix-3's route in a fresh clone, ``make signoff-base`` from the
   post-route repair on; stopped in its sign-off once fix-3's open nets
   were found
.. [25] the route fix stage alone on close-1's detailed route in a scratch
   clone, before the last two changes of its commit; router markers after
   its route
.. [26] run fix-6's route in its scratch clone, the post-route repair,
   fill, GDS, own checks and sign-off run stage by stage; slack from the
   sign-off run (setup and hold met), router markers after the route fix
.. [27] the global route stage alone on close-1's clock tree database, with
   a pin density relief that the flow does not keep
.. [28] the ECO revision on close-2's final database, stage by stage in a
   scratch clone; slack from its sign-off run, router markers after the
   ECO route
.. [29] ``signoff run --release`` on close-4's final database; open items
   count as failures
.. [30] a clear round on close-4's route fix database in a scratch clone,
   stopped after round 12; router markers after that round
.. [31] the ECO revision on close-4's final database in a scratch clone,
   stopped in its route fix's route; slack of the edit on global route
   parasitics, router markers after the ECO's route (close-4's own five)
.. [32] placement density 0.55 and a fanout limit of 24 at placement
   repair, from close-1's grid database in a scratch clone; figures after
   global route repair
.. [33] make signoff from a clean clone, hung after the base's GDS on the
   route fix's copied date; the base's own checks and sign-off run then
   stage by stage on its build; router markers after the detailed route
.. [34] one make signoff from a clean clone with --record: SIGNOFF PASS for
   the base; check-clocks fails (pending clock_skew)
.. [35] the ECO stage by stage on rel-6's base with later route scripts;
   slack at the edit on placement estimates; markers after the route fix's
   seventh round, when the machine stopped
.. [36] one make signoff from a clean clone with --record, on a machine
   that had replaced rel-8's: SIGNOFF PASS for the base, 29 passed;
   check-clocks fails (pending clock_skew)
.. [37] the ECO half of the same make signoff: SIGNOFF FAIL, 25 passed;
   three router shorts, hold at FF and clock slew on one rerouted leaf,
   slew on the enable's trunk
.. [38] signoff run --release on rel-9's databases: base SIGNOFF PASS, 30
   passed; ECO revision SIGNOFF FAIL, 26 passed
.. [39] on a copy of rel-9's base; slack on placement estimates as the
   edit reports it; DRC is the ECO route's last markers
.. [40] one make signoff from a clean clone with --record, moved to a
   commit that changes only the ECO edit before the ECO began: SIGNOFF
   PASS for the base, 29 passed; check-clocks fails (pending clock_skew)
.. [41] the ECO half on rel-10's base; slack on placement estimates as
   the edit reports it; DRC is the ECO route's last markers
.. [42] signoff run --only lock,design,bench,coverage,mutants on the
   repaired RTL
.. [43] signoff run --only frozen on a scratch revision made from rel-11's
   scan database, and the grid check with its fault
.. [44] make signoff from a clean clone of the RTL freeze, moved forward
   as the route fix and the route clean stage were changed; figures of its
   sixth attempt's sign-off run (flow of e9853e6): SIGNOFF PASS, 29 passed;
   its third attempt's had failed electrical on one capacitance pin
.. [45] the ECO revision on rel-11's base, in that run's folder, four
   attempts: the edit on rel-11's third base and on its signed-off base,
   each stopped; the third's sign-off run failed on one scan input's hold
   (-6.4 ps at FF) and four pending rows under which nothing failed;
   figures of the fourth's (commit f357248, with the route hold stage):
   SIGNOFF PASS, 30 passed
.. [46] signoff run --release on rel-11's and rel-11e's final databases,
   side by side at 6 jobs each: base SIGNOFF PASS, 30 passed; ECO
   revision SIGNOFF PASS, 31 passed
.. [47] one make signoff from a fresh clone whose build folder held
   rel-11's base, every base stage up to date: base SIGNOFF PASS, 29
   passed, on rel-11's database; the ECO revision built on it with the
   clock wires kept, SIGNOFF PASS, 30 passed; check-clocks and
   check-eco-clocks fail (pending clock_skew)
.. [48] a clean build, moved forward from 6fbdb7c to b37224d between
   stages: the post-route repair's clock flavour swaps brought the port
   window to 29.1 ps at SS (sign-off's 50); base SIGNOFF FAIL, 28 passed,
   on the clock slew of one leaf that the tree stage's port register
   moves had given 32 sinks (72.6 ps at TT against 60); stopped in the
   ECO revision's route
.. [49] the base from rel-13's scan database at 88db687 (clock tree
   without port register moves), signed off at 12:14; a second make
   signoff in a fresh clone of 5d23487 (the same flow files) found the
   base up to date, signed it off again with --record and built the ECO
   revision on it: both SIGNOFF PASS, port window 26.6 ps (base) and 23.6
   ps (ECO revision) at SS against 50; make signoff fails on the own
   clock checks alone
.. [50] the route hold stage on a copy of rel-14e's repaired route in a
   scratch folder, route_setup_floor 3.0 ps in place of 1.0: 15 cells
   sized for 5 endpoints, 40 nets routed to 0 markers; setup is the
   stage's own extracted probe at SS afterwards, the func mode's worst
   endpoint; no sign-off run

Runs 2 to 6 ran in the working copy while the RTL was still being edited,
so their figures do not belong to one commit. Run 2's WNS is the repair
stage's own figure. Runs 3 and 4 stopped on faults of the flow scripts (the
placement check's result read as a number, and the drop analysis given its
net name unsubstituted), which were mended before run 5. Run 5's timing report
was overwritten before it was read.

The scan, clock tree and route runs ran in an export of commit 8efa93f with
the back-end scripts of the working copy, each on the databases of the runs
before it. Run ``cts-1`` ran in a scratch copy on a placed database from
another build, whose placed setup WNS was -18.1 ps.

Runs ``route-2`` and ``route-3`` used the power grid of commit 8efa93f, from
before run ``grid-2``.

Runs ``grid-1`` and ``grid-2`` ran in an export of commit 8efa93f, and
``grid-2`` repeated ``grid-1`` from the power grid stage on with the grid
scripts of the working copy.

========  ==========================================================
record    decision
========  ==========================================================
place-1   global placement without timing or routability modes
place-2   the ECO bands' partial blockages removed before legalization
place-5   supplies connected after every stage that adds cells; drop
          estimate over the limit, open
place-7   first run from a clean checkout, the figures of the floorplan
          document
scan-1    scan flops swapped by database edit, eight chains stitched by
          location, and the chain check shown failing on a bad chain end
cts-1     each SRAM clock on a buffer of its own, levels balanced across
          the clock gates
cts-2     only legalization after the tree
cts-3     SRAM clocks still late, read paths met
route-1   scan_en buffered in the scan stage
grid-2    drop estimate under the limit with wide M8 straps over the
          SRAMs, three M9 pairs in each gap and a centred bump array
route-2   the clock nets' non-default rule removed before global
          routing, and the router's extra iterations bounded
route-3   overflow across the centre band, open
route-4   most of the overflow comes from the 0.5 layer adjustment;
          timing worse, paths not read yet
ci-2      the CI's steps pass from a fresh clone in 19 minutes
route-5   density 0.50 spreads logic over the SRAMs' edges, more
          overflow; incremental routing must start after repair
route-6   repair_design on routed parasitics too slow; lane cells
          found deep in the coefficient channels
floor-1   banks in the south centre move the overflow to the centre
floor-2   closing the coefficient channels pushes overflow onto the
          banks
floor-3   stacked bank pairs halve the overflow; candidate floorplan
ci-3      the CI's steps pass from a fresh clone with an empty HOME
          at the frozen RTL, in 26 min 21 s
pass-1    first GDS and full sign-off run, SIGNOFF FAIL with 14 checks
          failing only on stale pending rows; routing, DRC, LVS and
          slack open
ci-9      the CI's steps pass from a fresh clone with the narrow supply
          stacks, in 44 min 55 s at low priority beside run rel-3
rel-3     supply stacks two cuts wide: round 0 of the router left
          60,904 markers against 89,880, and four rounds 12,310; the
          base of release 1.0, not signed off
eco-3     the ECO revision to GDS on a routed base for the first time;
          the router took only the nets without wires
ci-10     the CI's steps pass from a fresh clone, 90 min at low priority
          beside two sign-off runs
rel-4     one supply pair a period: seven router rounds leave 46
          markers; swap-only repair meets setup; clocks pass at
          sign-off; not signed off
eco-4     the ECO revision on rel-4's unrepaired base, sign-off run
grid-3    M8 straps every eleven row pairs, holes and joins at their
          edges: no M8.L.1, M8.S.1 or M8.S.6 left on the grid's M8
cts-6     a 20% margin in the after-tree design repair: 66 more
          buffers, global route timing unchanged
repair-1  flavour swaps for slew and hold after the route: hold met
          at FF, 46 slew misses left on three nets whose drivers are
          already SL
gr-1      slew repaired on the global route's wires in 47 s: none
          left there; one lane net still reads 217 ps there and
          339 ps routed
ci-11     the CI's steps pass from a fresh clone with an empty HOME,
          47 min 52 s at low priority beside run rel-5
rel-5     up to 21 router rounds: 17 took the route to no marker;
          routing, DRC and LVS pass at sign-off; setup met by swaps;
          hold -14.5 ps and 56 slew pins open; not signed off
eco-5     the ECO on rel-5's base: 147 cells added, none moved; its
          route was stopped for memory beside the base's sign-off
hold-1    the abort came from reading setup slack while min paths
          were held; mended, the pass takes hold at FF only from
          -13.8 to -10.3 ps
fanout-1  a fanout limit of 24 at placement repair: 1,363 buffers in
          805 nets, global route unchanged; not carried into the flow
          without a detailed route to judge it
ci-12     the CI's steps pass from a fresh clone with an empty HOME,
          54 min 41 s at the lowest priority beside run close-1's route
close-1   30 ps more hold margin on the inputs at global route: hold
          met at sign-off at every corner; one router marker, setup
          -0.009 ps on one endpoint and one slew net at FF left
close-2   the route fix stage: one sizing step left the two long lane
          nets over the slew limit, and rerouting the marked net alone
          left its marker; with the mended setup pass, setup and hold
          pass at sign-off
fix-3     rerouting the nets around the marker too: the router got
          guides for 5 of 81 nets and left 76 without wires
close-3   fix-3's route repaired; stopped in sign-off on the open nets
fix-4     the neighbours' nets routed with merged guides: 23 markers
          after 21 rounds, against 1 for the marked net alone
ci-13     the CI's steps pass from a fresh clone with an empty HOME,
          46 min 14 s at the lowest priority beside run fix-6's route
fix-5     the slew probe at SS, TT and FF and load splitting: six nets
          found, five split behind 22 buffers; five M2 shorts at the new
          buffers against kept wires, and the VSS marker in its old place
fix-6     the wires crossing new cells and beside the marker rerouted
          too (415 nets, 2 h 4 min): the new buffers routed clean, and
          the marker became five shorts around it in lane 0
close-4   fix-6's route signed off: setup, hold, slew and capacitance
          pass at every corner; the five shorts fail routing and lvs
gr-7      a site of padding for the cells of the 5 um windows over 400
          pins before the last legalization: worst window 477 to 473
          pins, 40 to 33 windows over 400, setup -18.9 ps against +1.9;
          not kept
eco-6     the ECO on close-2's base with the guides merged and the
          wires over new cells rerouted: 3 markers (eco-4: 5,940); setup
          and hold met at sign-off; slew, routing and lvs open
rel-b4    the release bars on close-4: SIGNOFF FAIL, 27 passed, routing
          and lvs failed (the five shorts)
ci-14     the CI's steps pass from a fresh clone with an empty HOME,
          40 min 46 s on an idle machine
clear-1   cells within 1 um of close-4's five markers padded and
          legalized, 372 nets routed again: 224 markers after round
          12 against fix-6's 47; stopped, not kept
eco-7     the ECO on close-4's base: its own 702 nets route clean, the
          base's five shorts stay; the route fix's probe sizes up 76
          drivers (113 pins over at SS before repair); stopped in the
          route fix's route for memory
pd-1      density 0.55 and fanout 24 at placement: worst window at
          global route 477 to 443 pins, 40 to 13 windows over 400,
          setup +0.2 ps and hold +9.9 ps after repair; detailed route
          clean after its tenth round (1 h 21 min); build lost with its
          machine in the route fix's route
ci-15     the CI's steps pass from a fresh clone with an empty HOME,
          25 min 21 s beside rel-6 on a newer machine
rel-6     make signoff from a clean clone: no router marker after ten
          rounds, no slew miss after the route; the base's sign-off
          fails only on stale pending rows (routing, lvs) and the record
          of older figures; setup +2.1 ps SS, hold +2.4 ps FF
rel-8     make signoff from a clean clone of one commit: the base's
          SIGNOFF PASS, 28 passed, recorded; own checks pass but
          check-clocks (skew 135.0 ps against 30)
eco-8     the ECO route alone stalls at 10,092 markers against the
          base's fixed wires; the route fix, rerouting 16,821 nets near
          the markers, converges (69,096 to 483 in seven rounds); lost
          with its machine
ci-16     the CI's steps pass from a fresh clone with an empty HOME,
          25 min 3 s beside rel-9's synthesis and placement
rel-9     make signoff from a clean clone on a new machine: the base's
          SIGNOFF PASS, 29 passed, the lock included; the results differ
          from rel-8's from the global route on; skew 101.7 ps at SS
rel-9e    the ECO half of rel-9: its route converges to 3 markers
          (eco-8 stalled at 10,092), the route fix leaves 3 others at
          lane 0's hot spot; sign-off fails on those shorts, on one
          clock leaf that the new flop joined (hold -9.2 ps at FF, clock
          slew 74.5 ps) and on the enable trunk's slew
eco-9     a repeater for a single load behind a driver without a larger
          size, on a copy of rel-9's ECO route: placed as meant, its
          route killed for memory beside rel-9's ECO sign-off; not kept
rel-r9    the release bars on rel-9's base: SIGNOFF PASS, 30 passed,
          its record equal to runs/signoff.csv
rel-r9e   the release bars on rel-9's ECO revision: SIGNOFF FAIL, 26
          passed; routing, lvs, slack, clocks and electrical fail
eco-10    the ECO edit with compact clock leaves, trunk repeaters and new
          cells out of the busiest windows, on rel-9's base: the rerouted
          nets' wire there stays at 5,038 um; route 5 markers, 4 at
          lane 0's hot spot
eco-11    places chosen for the nets that a new cell reroutes: 1,108
          nets rerouted, 1,128 um of their wire in the busiest windows
eco-12    a probe: the incremental global route on a routed database
          starts from an empty grid
rel-10    make signoff from a clean clone: another synthesis netlist than
          rel-9's (Yosys insbuf order), the base equal to rel-8's and
          SIGNOFF PASS, 29 passed
rel-10a   the ECO half of rel-10: its route stalls at 6,027 markers,
          5,426 between routed and kept nets; stopped in the route fix
rel-10b   the same with guides from a global route of the whole revision:
          the route still stalls, at 6,601; its route fix reached 501
          markers in ten rounds and was stopped
ci-17     the CI's steps pass from a fresh clone with an empty HOME,
          26 min 26 s beside rel-10's ECO route fix
fn        the repaired RTL passes the function checks; the age counters'
          stop at 0xFFFF is one unreached branch and one survivor
fz        the generated except list is read, a removed or moved cell
          fails placement unless listed, refilled fillers count as no
          change; check-eco-grid catches an added stripe
rel-11    the route fix's route among kept wires stops (DRT-1231) and
          stalls (540); its route of every net leaves one marker, which
          the route clean stage clears; sign-off fails on one AOI21 over
          its capacitance limit, whose repeater route among kept wires
          stalls (270); with a route of every net after the repeater the
          base signs off
rel-11e   the ECO revision of the repaired RTL signs off: its route and
          its route fix's route of every net end at 0 markers; the route
          fix's sized inverter that moved joins the [frozen] except list;
          a route hold stage buffers the one hold miss that flavour swaps
          could not mend; the [frozen] layers M1 to M7 fail on signal
          wires alone, so check-eco-grid stays the grid's check
rel-r11   the release bars on rel-11's base: SIGNOFF PASS, 30 passed
rel-r11e  the release bars on rel-11e's revision: SIGNOFF PASS, 31 passed
ci-18     the CI's steps pass from a fresh clone with an empty HOME,
          26 min 50 s with no other run on the machine
rel-12    one make signoff: the base signs off again on rel-11's
          database, and the ECO revision, whose route keeps every clock
          net's wires but the 2 joined leaves, signs off; the new clock
          wire check fails on rel-11e's revision and passes on this one
ci-19     the CI's steps pass from a fresh clone with an empty HOME,
          17 min 29 s with no other run on the machine
rel-13    a clean build reads the port window at 48.5 ps on the extracted
          route; nine clock buffers swapped L to SL take it to 28.9;
          moving port registers in the tree stage overloads a leaf
rel-14    without the tree's moves the swaps alone keep the port window
          (nine swaps, 26.6 ps at sign-off) and clock slew is 42.0 ps
rel-14e   the ECO revision on rel-14's base signs off; its flavour swaps
          meet setup (+2.1 ps), so the route hold stage sizes nothing
rel-14p   with its floor raised, the route hold stage sizes 15 cells,
          routes their 40 nets among kept wires to 0 markers and lifts
          its 5 endpoints from +2.1..+2.9 ps to +7.9 ps or more
========  ==========================================================
