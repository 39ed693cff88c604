ECO revision
============

The ECO revision adds ``CONTROL.ZERO_MODES`` to the tile. With the bit set
when a frame starts, the reconstruction writes zero for the piston (0,0) and
waffle (8,8) terms of all three layer spectra, and every other frequency is
written as in the base. The function is given in the tile specification
(ECO revision) and the register in the interface document (Registers).

The base RTL stays frozen. The RTL and testbench change is the patch
``zero_modes.patch``, which ``make`` applies to a copy of the sources in
``build/eco/src``. The layout is the base's final database with the ECO
applied to it, in ``build/malabo_ftr_eco``.

Files
-----

=========================  ===================================================
file                       contents
=========================  ===================================================
``zero_modes.patch``       RTL and testbench change, for ``patch -p1`` on a
                           copy of ``rtl/`` and ``tb/``, with the window
                           wrapper ``tb/zero_modes_window_tb.sv``
``design.json``            the design description of the patched copy, with the
                           ``zero_modes`` testbench run added
``zero_modes_cases.py``    writes ``tests/cases/zero_modes`` from the
                           reference model
``clock_wires.patch``      the route fix, route clean and repair for the
                           revision, for ``patch -p1`` on a copy of
                           ``flow/``: the first two keep every clock net's
                           wires but the joined leaves, and the repair
                           swaps no clock buffer for the port window, since
                           the tree is the base's
=========================  ===================================================

The patch touches four RTL files. The register block holds the bit, the
sequencer latches it with ``SCALE`` and ``RECON_SHIFT`` at frame start, and
the write crossbar registers one flag beside the banks for the write-backs of
(0,0) and (8,8) and gates the write data of banks 0 to 2 with it. These are
the three new flops. The gated words leave the crossbar on a port of their
own (``layer_write_data``), and the top joins them to the data of banks 3 to
7 as one 256-bit bank input. The crossbar's ``bank_write_data`` port must stay
the ungated register, because synthesis names each data flop after the port
that it drives, and ``flow/eco_cones.py`` matches registers by name.

The ``zero_modes`` bench run restores ``CONTROL.ZERO_MODES`` between the (0,0)
and (8,8) write-backs of each frame. The sign-off bench does not look inside
the tile, so there the restore follows a fixed wait. The wrapper
``zero_modes_window_tb`` probes the write crossbar's registered write command
instead, so the run restores the bit once the (0,0) write command is seen and
fails if (8,8) was already written. ``tests/test_zero_modes.py`` builds the
wrapper with Verilator from ``build/eco/src``, runs it, and runs it again on a
copy whose crossbar takes the live register bit, where the run must fail.

Commands
--------

=========================  ===================================================
command                    what it does
=========================  ===================================================
``make eco-source``        applies the patch to a fresh copy in ``build/eco/src``
``make eco-synth``         synthesizes the copy with the base's script
``make eco-test-model``    model tests of the bit and of the stored case, and
                           the window wrapper on the patched RTL and on the
                           live-bit copy (needs ``make eco-source``)
``make eco-bench``         ``signoff`` lock, design and bench on the patched RTL
``make eco-function``      the same with coverage and mutants
``make eco-validate``      ``signoff validate`` on the ECO configuration
=========================  ===================================================

Layout
------

The layout ECO takes the new logic from a synthesis of the patched copy and
copies it into the base's final database. No new synthesis or layout of the
whole tile is made.

=========================  ===================================================
stage                      what it does
=========================  ===================================================
``flow/eco_cones.py``      compares every register, clock gate, macro and
                           output port input of the patched netlist with the
                           base's final netlist over random patterns, and
                           writes the cones of the changed ones and of the
                           new registers as edits (``eco_edits.tcl``). A net
                           of the cone whose value equals a base net's is
                           taken from the base.
``flow/eco.tcl``           applies the edits to a copy of the base's
                           database, moves each changed endpoint's buffer
                           chain onto its new cone, sweeps the dead gates,
                           places the new cells in the reserve bands above
                           the bank groups, buffers and repeats the long new
                           nets, moves new cells out of the busiest routing
                           windows, joins the new flops to compact ungated
                           ``core_clk`` leaves and to a core scan chain,
                           delays new paths that miss hold, legalizes
                           the new cells with every base cell locked and
                           routes the touched nets globally
``flow/eco_route.tcl``     drops every signal wire and the wires of the
                           joined clock leaves, and routes those nets again
                           on the guides of a global route of the whole
                           revision, with the base's router settings and
                           antenna repair; every other clock net keeps the
                           base's wires
``flow/route_fix.tcl``,    the base's route fix (slew), route clean
``flow/route_clean.tcl``,  (markers, capacitance) and flavour repair, run
``flow/route_repair.tcl``  in ``build/malabo_ftr_eco/stage`` from a copy of
                           ``flow/`` with ``clock_wires.patch`` applied
``flow/route_hold.tcl``    the revision's own last stage before the final
                           one: extracts the repaired route, times it at
                           SS, TT and FF in both modes; where an endpoint
                           has under 1 ps of setup slack at SS, lets the
                           resizer size up the combinational cells of
                           those paths alone for 6 ps (func mode, extracted
                           wires, every other cell don't-touch); puts
                           BUFx2 R cells in front of each endpoint under
                           2 ps of hold slack that keeps 40 ps of setup
                           slack a buffer at SS; legalizes the sized and
                           new cells with every other cell locked and
                           routes the changed nets among the kept wires;
                           the result is kept only with no marker
                           (``12_route_hold.odb``)
``flow/final.tcl``         the base's fill and final stage, run in
                           ``build/malabo_ftr_eco/stage``
``flow/gds.py``            the base's GDS stream
=========================  ===================================================

A cell whose connections lie more than 20 um from both bands, such as the
register block's read mux, is placed beside its connections instead. Three
kinds of settings at the head of ``flow/eco.tcl`` shape the rest, each for a
failure of the revision in run rel-9:

- ``eco_trunk_reach`` (35 um): a new net's loads farther than this from
  their driver are reached through a chain of ``BUFx4`` repeaters, one chain
  for each side of the driver.
- ``eco_hot_window``, ``eco_hot_percentile``, ``eco_quiet_reach`` and
  ``eco_quiet_tile`` (5.4 um, 95, 10.8 um, 1.08 um): the windows whose M2
  and M3 signal wire in the base's route is at or above that percentile of
  the windows with cells are hot. The edit routes again every net whose
  wires on M1 to M3 cross a new cell, so each new cell outside the reserve
  bands takes, within the reach of its settled place and on a grid of the
  tile, the place whose crossing nets cost least: one for each net, one for
  each um of its base wire in a hot window, and two for each um of
  displacement. The report gives the cost before and after, and the hot
  wire of the nets routed again.
- ``eco_leaf_reach`` (20 um): a new flop joins the clock leaf and chain of
  the chain flop within this distance whose leaf, with the new flop on it,
  has the smallest half perimeter plus distance; the leaf is routed again
  whole, so a compact leaf keeps its slew and arrivals.

The clock tree is frozen with its wires. The edit writes the leaves that
the new flops join (``clock_leaves.txt``), and every other clock net keeps
the base's wires and vias in every later stage: the edit and the route fix
route again no clock net whose wires cross a new or resized cell, the route
fix sizes no cell on such a net, and the route sessions give those nets no
guide, so the router lays the signal nets around them. The base's clock
wires lie on M2 to M7, clear of the cells' M1 pins. ``make
check-eco-clock-wires`` compares them with the base's.

After the edit, the stage runs a global route of the whole revision with
every wire dropped in that session only and the base's layer adjustments,
and writes its guides (``11_eco_context.guide``); the ECO's detailed route
routes every signal net and joined leaf on them. Cells, macros, the power
grid and the clock tree keep their places and wires. A route of the changed
nets alone, the other signal nets keeping their wires, converged on one of
the two netlists that synthesis gives (runs eco-10 and rel-9) and stalled on
the other three times (runs eco-8 and rel-10, 6,000 to 10,000 markers,
nearly all between a routed and a kept net); that route is
``flow/eco_route.tcl`` as of commit c3714d3, which runs with that commit's
``flow/eco.tcl``.

The edit also writes ``frozen_except.toml``: the new flops, which join
existing clock leaves, and the base cells that it removes or moves. The
route fix, route clean and route hold stages that follow may size a cell up
and legalize it with every other cell locked, and a larger cell can then
move by a site or a row. Before each sign-off of the revision, ``make
eco-except`` (``flow/eco_except.tcl``) writes ``frozen_except_signoff.toml``:
the edit's list and each base cell whose master changed and which moved
between the ECO's route (``12_route_raw.odb``) and the route after those
stages (``12_route_hold.odb``). A base cell that moved without a new master, or a
macro, is not listed, so the sign-off's placement comparison still fails on
it. The revision's sign-off configuration includes that file as the except
list of its ``[frozen]`` table; before any ECO has run, ``make`` writes an
empty list so that the configuration can be read for the bench.

The report ``reports/eco.txt`` counts the cells added, removed and moved, the
nets rerouted, and slack before and after on placement estimates.
``reports/scan_chains.txt`` and ``scan_order.txt`` replace the base's for the
scan shift simulation.

The script stops if the patch removes a register or changes an output port,
if the chains leave 5% balance, or if more than 300 cells are added or
moved.

======================================  =====================================
command                                 what it does
======================================  =====================================
``make eco``                            the edits and the ECO to global route
                                        (``11_global_route.odb``)
``make eco-route``                      detailed route of every net
``make eco-final``, ``make eco-gds``    route fix, route clean, repair,
                                        route hold, fill, final database
                                        and GDS
``make eco-except``                     the except list of the sign-off's
                                        ``[frozen]`` table
``make check-eco-final``                the base's own checks on the
``make check-eco-scan-shift``           revision's database, with
``make check-eco-x-reset``              ``ECO_ODB`` naming another stage
``make check-eco-clocks``               if you need one
``make check-eco-scan-shift-fault``     the scan shift check shown failing
                                        on two swapped scan inputs
``make check-eco-grid``                 every supply shape of the revision,
                                        on every layer, against the base's
``make check-eco-grid-fault``           that check shown failing on one
                                        added M3 stripe piece
``make check-eco-clock-wires``          every wire and via of every clock
                                        net of the revision against the
                                        base's, but for the joined leaves
``make check-eco-clock-wires-fault``    that check shown failing on one
                                        added M4 piece of a clock leaf
``make signoff-eco``                    the revision to GDS, its own checks
                                        and ``signoff run`` with ``--record``
======================================  =====================================

``ECO_BASE`` names the base's final database, by default
``build/malabo_ftr/final.odb``, with ``final.v`` and ``reports/`` beside it.
``make signoff`` runs the base's sign-off and then ``signoff-eco``.

To change the patch, edit a patched copy, then write the patch again from a
clean copy and the edited one::

    diff -ruN a b > eco/zero_modes.patch

where ``a`` and ``b`` each hold ``rtl/`` and ``tb/``. Rerun
``python3 eco/zero_modes_cases.py`` after any change to the model or the
case, and commit the case with it.
