Run pass-1: first full pass to GDS and sign-off
===============================================

This run is ``make signoff`` from a fresh clone on 8 threads, with
``ROUTE_ITERATIONS=1`` on the command line from its third start. It started at
commit 7b636a8. The clone was brought to commit ff012a0 before its global
route stage began, and the run was started again three times, after the
detailed route stage stopped on a refused option, after the router was
bounded, and after the final stage found no RVT filler. Each time make
rebuilt only the stages whose scripts had changed, so its results are those
of commit 0319eaa, whose RTL is the frozen RTL of commit 341c81f.

=====================  ======================================
stage                  result
=====================  ======================================
clock tree             setup -0.7 ps at SS, hold +10.0 ps at FF
first global route     overflow 5,962, setup -271.7 ps
global route repaired  setup -73.8 ps, hold +3.0 ps at FF
detailed route         82,171 markers after two rounds, 1 h 38 min
final                  82,069 cells, 10,011 um2 without fill
GDS                    final.gds, SRAMs as black boxes
=====================  ======================================

The detailed router began from a global route that still overflowed over
the inner banks and in the band between the bank groups, and its first round
left 123,749 markers. The bounded second round left 82,171, most of them
shorts on M3 and end-of-line keep-outs on M2 and M4 in the band.

Own checks
----------

========================  =======  =============================================
check                     result   detail
========================  =======  =============================================
``check-final``           fail     72 of 73; ``feed_points``: the grid stage moved
                                   every bump 0.27 um, since the core grew a row
``check-scan-shift``      pass     every chain back after its stitched length
``check-x-reset``         pass     ``hreadyout`` 1 and ``hresp`` 0 after reset
``check-clocks``          fail     ``core_clk`` skew 121.6 ps at SS, 82.7 ps at FF
========================  =======  =============================================

The configuration's feed points were copied from this run's grid stage in
commit 219432a, after the sign-off below, which used the earlier list. With
the new list, ``signoff run --only faults`` in the same clone passed
(``PASS  faults  1 of 1 items passed``).

Sign-off
--------

The sign-off run ended as follows:

.. code-block:: text

   SIGNOFF FAIL malabo_ftr (not signed off): 6 passed; failed: gatesim, equiv, rtl,
   crossings, placement, macros, grid, antenna, power, ir, corners, parasitics,
   constrained, exceptions, faults, record; open: structure, routing, drc, lvs,
   slack, clocks, electrical, sdc; not applicable: lock, frozen, rebuilt, levels

Fourteen of the failed checks failed only on their pending rows, because
nothing under them failed any more:

.. code-block:: text

   fail: pending/*: nothing fails under the pending row malabo_ftr:gatesim: remove the row

Those rows are removed, so gate-level simulation, equivalence, crossings,
placement, macros, grid, antennas, power, drop, corners, parasitics and the
constraint checks passed on this layout. ``faults`` failed because
``make check-floorplan`` failed without the fault, on the stale feed points,
and ``record`` wrote ``runs/signoff.csv``. ``structure`` failed on the
unread ``htrans[0]``, which is now listed under ``[[allow]]`` with its reason;
``signoff run --only structure`` then passed on the same layout. The open
checks, with the tool's own lines:

.. code-block:: text

   routing   rules/Short/M3 18993, rules/Lef58EolKeepOut/M2 11457, ... (76,613 markers)
   drc       rule/M7.W.2 2814, rule/M4.S.2 1106, ... (9,142 markers of 28 rules)
   lvs       shorts: 573 shorts: VDD to VSS to _0018_ to _0027_, ...
   slack     setup/func/SS: -0.12684 ns, u_sequencer/writeback_kind[1]$_DFF_P_/QN to
             u_bank_write_crossbar/bank_write_data[74]$_DFF_P_/D; 1198 of 14627 endpoints miss
   slack     hold/func/FF: -0.006365 ns, g_lane[0].u_lane/stage6_sum_imag[25]$_DFF_P_/QN to
             g_lane[0].u_lane/store[236]$_DFFE_PP_/SI; 6 of 14621 endpoints miss
   slack     setup/shift/SS: -3.7056 ns, core_rst_n to
             u_register_bridge.u_core_reset_sync.stage1_q$_DFF_P_/D
   clocks    slew/func/TT: 63.785 ps (at most 60), g_lane[1].u_lane/rounding[31]$_SDFF_PP0_/CLK
   electrical slew/func/SS: 2828 pins over; worst g_lane[0].u_lane/_48984_/A 1.546 ns
   structure unread_input: htrans[0]
   sdc       input_delay/func: scan_in[0] ...: no [[timing.port]] gives input_ns

The worst setup path runs from the sequencer's write-back kind through a
lane's result mux to the write crossbar beside the banks, the path that led
at placement too. Its launch register is clocked 443 ps after the edge, on
the late ungated tree, and its capture register 402 ps.

======================  =============
figure                  value
======================  =============
power (workload frame)  107.5 mW, 79.6 mW of it SRAMs
static drop             VDD 1.04%, VSS 0.89%
utilization             56.95%
wire length             1,070,926 um
router markers          76,613
DRC markers             9,142
======================  =============

.. image:: pass-1.png

What limits the layout
----------------------

The global route overflow decides the rest. Runs ``floor-1`` to ``floor-3``
show that stacking each bank group's pairs halves it. Two further causes
were found in this run and are not yet acted on: lane cells placed deep in
the coefficient channels (run ``route-6``), and a ``core_clk`` tree whose
ungated branch runs three delay buffers behind the gated ones, which gives
121.6 ps of skew and the late SRAM clocks. No ECO was run.
