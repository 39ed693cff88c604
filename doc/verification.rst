MALABO-FTR verification
=======================

The tile is verified at its ports by one self-checking testbench,
``malabo_ftr_tb`` in ``tb/malabo_ftr_tb.sv``. It was written from
:doc:`specification` and :doc:`interface` alone, without reading the RTL
beyond the port list, so that it does not share the RTL author's reading of
the specification. It instantiates ``malabo_ftr`` once, as ``dut``, with its
default parameters, and it sees the design only through its ports and the
register map. Expected layer beats come from the reference model, through the
cases that it writes into ``tests/cases``.

Bench
-----

The bench contains a slope stream driver, a layer stream scoreboard, an
AHB-Lite master that pipelines its transfers, and monitors on both streams
and on the bus. Inputs change on the falling edge of their clock and outputs
are sampled on the rising edge, so the bench and the design see the same
values on every edge, also in a netlist without delays.

A test queues frames of a case as 128 slope beats each, and for each frame
that must complete it queues the 48 layer beats that the case gives. A frame
that the test breaks on purpose queues no layer beats, so a beat from an
aborted frame is a mismatch. Every AHB transfer carries its expected outcome
(OKAY, ERROR or read data), and the master checks it when the transfer ends.

These checks are active in every run:

=================================  ===========================================
check                              rule
=================================  ===========================================
layer data                         every accepted layer beat equals the next
                                   expected beat, with ``m_layer_tuser`` on
                                   beat 0 and ``m_layer_tlast`` on beat 47
no stray beat                      no layer beat is accepted while none is
                                   expected
layer stream hold                  while ``m_layer_tvalid`` is high and
                                   ``m_layer_tready`` low, the beat stays
                                   valid and unchanged
core reset window                  ``m_layer_tvalid`` and ``s_slope_tready``
                                   are low from the fourth ``core_clk`` edge
                                   after ``core_rst_n`` falls to the fifth
                                   edge after it rises (with ``test_mode``
                                   high, from the second edge after the fall
                                   to the first after the rise)
waiting frame                      of a good frame queued behind one still in
                                   flight, at most two beats are accepted
AHB slave                          outside a data phase ``hreadyout`` is high
                                   and ``hresp`` low; ERROR takes exactly two
                                   cycles; OKAY comes after at least three
                                   wait states
AHB master                         an address phase holds while ``hready``
                                   is low
transfer outcome                   each response and read data as expected
latency                            a frame without a layer stall finishes
                                   within 5000 x 4 / ``LANES`` cycles of its
                                   last slope beat
counters                           ``LATENCY_LAST`` and ``FRAME_COUNT`` after
                                   each frame, ``STATUS`` and ``ERROR_COUNT``
                                   when the tile is idle
watchdog                           the run ends with a failure after 2 ms of
                                   simulated time (200 us for ``registers``),
                                   and every wait for a beat, a frame or a
                                   transfer has its own limit
=================================  ===========================================

The lane's assertion that no operand read hits an entry with a write pending
is part of the RTL and is active in every run.

A run passes when it ends with ``BENCH PASS``. The first failed check prints
``BENCH FAIL`` with the simulated time, the core cycle and what was expected,
and ends the run. Add ``+max_failures=N`` to see more failures of one run.

Running the bench
-----------------

Each run is selected by ``+test=NAME``, and the random runs take
``+seed=N``. The ``bench`` key of ``design.json`` lists the runs. To run them
all as the sign-off does, from the project's root:

.. code-block:: sh

   signoff run signoff/malabo_ftr.toml --only design,bench --out build/signoff_bench

The bench reads its period from ``+period_ns`` (``core_clk``, 1.0 ns by
default) and ``+fabric_ns`` (``fabric_clk``, 2.5 ns by default). Every run
in ``design.json`` applies both clocks at their specified periods. A faster
``fabric_clk`` was tried for the coefficient load, which is 6,144 transfers
through the register bridge. It barely helps, because most of each transfer's
time is spent on the core side of the bridge: the load of ``single`` takes
154 us of simulated time at 2.5 ns and 99 us at 1.0 ns, and the run's wall
time stays at about 1 s.

The runs read the cases from ``tests/cases``. A missing file, or one with
the wrong number of lines, fails the run.

Runs
----

The findings are those of :doc:`design_review`. Every run checks every
output in every cycle as listed above, and the table gives what each run adds.

================  ==========================================================  ==========
run               what it adds                                                findings
================  ==========================================================  ==========
``registers``     reset value of every register; the read-write fields        R10
                  with patterns and a walking bit; writes to read-only
                  registers and to ``ZERO_MODES``, which read back 0;
                  24 coefficients of one frequency and the window's
                  boundaries; 0x0001 written over 0x0002 and zero over ones;
                  ERROR for each wrong ``hsize``, each unaligned address,
                  unmapped registers and 0xE000 to 0xFFFC, with nothing
                  changed; IDLE and BUSY transfers with ``hsel`` high; an
                  address phase held behind another slave's wait states;
                  pipelined write, read and SEQ read of one word; with
                  ``test_mode`` high, each reset acting and releasing on
                  the pin's own edges while the bus keeps working
``single``        one frame; ``BUSY`` polled during the frame                 R1
``settings``      four frames back to back; after each frame has started,     R5
                  ``SCALE`` and ``RECON_SHIFT`` are written with random
                  values and then with the next frame's settings
``stalls``        four frames with random gaps on both streams, then one      R2
                  frame held on the layer stream for 70,000 cycles, so
                  ``LATENCY_LAST`` reads 0xFFFF
``reload``        four frames; ``HOLD`` set while the previous frame runs,    R5, R10
                  ``BUSY`` polled to 0, at most two beats of the held frame
                  accepted, 0x0001 written over 0x0002 and read back, the
                  case's updates written and read back, ``HOLD`` cleared;
                  coefficients read and rewritten in place while a frame is
                  reconstructed
``framing``       each framing error followed by a good frame: early          R3, S5
                  ``tlast`` on beats 126 and 40, missing ``tlast``, early
                  ``tuser`` on beats 1, 99 and 127, missing ``tuser``,
                  ``tuser`` with ``tlast`` on beats 0 and 51; then an early
                  ``tuser`` while ``HOLD`` is set, where ``BUSY`` must
                  clear and the waiting frame must start only when
                  ``HOLD`` clears; then, 1,000 cycles after a frame's beat
                  127 and while it is processed, a lone ``tlast`` beat
                  and, in a second frame, a beat with ``tuser`` and
                  ``tlast``, each dropped as one error, after which
                  ``LATENCY_LAST`` must give the frame's own latency;
                  ``ERROR_COUNT`` after each
``saturation``    the ``saturation`` and ``full_scale`` cases bit-exact;      R8, S1
                  ``SATURATED`` as the case gives, kept by a write of 0 and
                  cleared by a write of 1
``core_reset``    core reset with the layer stream stalled and the egress     R2, S2, S3
                  full; an AHB read during the reset gets ERROR; in the
                  first cycle after the reset a first slope beat waits five
                  cycles and an AHB read gets ERROR; the reset values, then
                  one good frame on the kept coefficients; a core reset in
                  each nanosecond of a coefficient write and of a read
``fabric_reset``  two fabric resets while frames stream, which must not       R4, S2, S4
                  disturb them; an AHB write in the first cycle after the
                  reset is held and gets ERROR; a byte write taken zero to
                  four cycles after the reset falls, so that the reset
                  meets its ERROR response in each cycle; a fabric reset in
                  each nanosecond of a coefficient write and of a read
``resets``        six rounds of core, fabric and both resets at a random      R2, R4
                  time during random traffic on both streams and the bus,
                  both resets asserted and released in a random order; each
                  followed by a good frame; then both resets in each
                  nanosecond of a coefficient write and of a read
``workload``      six frames back to back with no layer stall; prints         R1
                  ``FIGURE lanes`` from ``CONFIG`` and ``FIGURE
                  latency_cycles``, the worst frame's latency
================  ==========================================================  ==========

Every reset in these runs lasts the minimum of 40 ns. A reset sweep starts
the reset in each nanosecond from the address phase of one transfer to 12 ns
after its response, because the request and acknowledge flags are still
returning to zero then. After each reset the word under test is read back
with its neighbourhood: the other words of the same 128-bit SRAM word, the
same word at the neighbouring frequencies and at frequencies 0 and 255, the
same frequency in the other SRAMs, and coefficient 0. The rules are as
follows.

* A write that ends with OKAY has written the word. After a core reset alone
  a write that ends with ERROR has not.
* After a fabric reset, or both, the word holds either the old or the new
  value, never a third one (cleared address, data or direction).
* A read never changes the word, and a read that ends with OKAY returns it.
* A transfer still in its data phase at the third fabric edge after
  ``fabric_rst_n`` falls ends with ERROR.
* No other word changes, ``CONTROL`` stays 0 (a write with a cleared address
  would reach it) and ``SCALE`` keeps its value unless the core was reset.

The workload run also prints ``FIGURE workload_start_ns`` and ``FIGURE
workload_end_ns``, the window of back-to-back frames after the coefficient
load. You can use it as the window of the power analysis.

Results
-------

``signoff run signoff/malabo_ftr.toml --only design,bench,coverage`` on the
RTL of commit 1808bea (``LANES`` = 2) and the bench of commit a99eef6 passed
every run, with 100% of lines (936) and of branches (385) covered. The
workload run gave ``FIGURE lanes 2`` and ``FIGURE latency_cycles 7998``,
which is 3,999 cycles scaled to four lanes, against the limit of 5,000. The
eleven runs took 24.4 s of simulation together on a machine with a load
average near 5, and 17.0 s in an earlier run of nearly the same bench on a
quieter machine. The wall times below come from the loaded run.

==================  ===============  ==============
run                 simulated time   wall time (s)
==================  ===============  ==============
``registers``       11 us            0.1
``single``          165 us           1.9
``settings``        195 us           2.2
``stalls``          266 us           2.7
``reload``          214 us           2.1
``framing``         277 us           2.8
``saturation``      360 us           4.0
``core_reset``      244 us           2.8
``fabric_reset``    245 us           1.5
``resets``          316 us           2.0
``workload``        215 us           2.2
==================  ===============  ==============

Every run also passed from random power-up states (Verilator's
``--x-initial unique`` with several seeds) and, for ``stalls``, ``resets``
and ``fabric_reset``, with bench seeds 2 to 7.

``signoff run signoff/malabo_ftr.toml --only mutants`` with the bench of
commit a99eef6 caught 28 of 30 mutants (93%) and 18 of 20 in control logic
(90%). The survivors are a stuck term in the ingest's test for a beat in
mid-frame, one stuck bit of a carry-prefix term in a lane adder, an inverted
host write flag inside the coefficient store, and a stuck term of a lane's
half-write enable. The last one was proved equivalent in the run before,
with the bench of commit 334d981, which caught 19 of 20 control mutants, and
its proof did not finish on the loaded machine this time. No run has shown a
difference at the ports for any of them yet.

The CI's checks (``--only lock,design,bench,coverage,mutants``) on commit
8efa93f, after the sequencer's controls were registered, passed with 100% of
lines and branches and 28 of 30 mutants and 18 of 20 in control logic
caught. Its two survivors, in a lane's store gate and in the coefficient
store's host write flag, are the ones that run rel-3 left too. Both are
proved to change no output (see Mutant proofs below).

The survivors of the earlier draw in the ingest and the lane adder have not
been analysed yet and stay open.

The same checks on commit 0ecfc8d, the first with the ingest's age counters
of the ``LATENCY_LAST`` repair, passed: 100% of 942 lines, 390 of 391
branches, 29 of 30 mutants and 19 of 20 in control logic caught. The
uncovered branch and the new survivor are the same logic, not reached by any
run:

* branch ``rtl/sequencer.sv`` line 584, the count starting at 0xFFFF when
  the beat taken as beat 127 is 65,535 cycles old or more;
* survivor 12, bit 3 of ``entry_age_q`` stuck at 0 in the test that stops an
  entry's age at 0xFFFF, so that the age wraps to 0 instead.

Both show only if a frame's beat 127 waits 65,535 cycles or more in the
input buffer. From the RTL, it waits only for the lanes: in the ingest phase
the sequencer takes a row at the next take slot of the lane in turn that has
room, and a lane makes room by writing back, which depends on neither
stream nor on ``HOLD``. This was read from the RTL, not proved, and no
test can show either at the ports; both stay listed here.

Every lane asserts that no operand read meets a pending write. From a random
power-up state this assertion can fire in the first cycles, before the reset
pipeline has filled, because the pipeline flops have no reset of their own.
The sign-off runs start from zeros and do not see it. The assertion is left
as it is and the case is listed here.

Mutant proofs
-------------

Two mutants of the sign-off's draw survive every bench run, and both lie in
control logic. A mutant that changes no output cannot be caught by any test
at the ports, so each of them is answered with a proof that it changes no
output of its block, and therefore none of the tile. The sign-off's mutant
check still counts both as survivors.

====================================  ==========================================  ==========================================
place                                 change                                      why no output changes
====================================  ==========================================  ==========================================
``rtl/lane.sv`` line 205              the row-load term of lane 1's               the half's clock gate opens in more
                                      ``half_write`` stuck at 1                   cycles, and in each of them every entry
                                                                                  of the half loads its own value
``rtl/coefficient_store.sv`` line 97  the ``host_write`` register inverted, for   the flag is loaded in ``HOST_IDLE``,
                                      the state machine and for its own hold      held once in ``HOST_READ`` and read in
                                      path                                        ``HOST_CAPTURE``, so the two inversions
                                                                                  cancel
====================================  ==========================================  ==========================================

The proofs use SymbiYosys with the ``abc pdr`` engine, in ``multiclock`` mode
so that the clock gates keep their gated clocks. Each ``clock_gate`` contains
the kit cell model of the gate-level checks
(``tests/gatesim/clock_gate_cell.v``). You run them from the project's root,
each proof in its own folder under ``build/malabo_ftr/formal``:

.. code-block:: sh

   make prove-mutants
   make prove-mutants-fault

``make prove-mutants`` fails unless both proofs pass, and also when a tool,
a file or a patch is missing or a patch no longer fits the RTL.

Store gate proof
~~~~~~~~~~~~~~~~

``tests/formal/lane_half_write_proof.sv`` instantiates one ``lane`` with
every input free. Its state is arbitrary at the start, and ``reset`` is
held for the first four ``core_clk`` edges, which loads every pipeline
register through its open gate. From then on two properties are proved in
every step:

* in each of the pipeline stages 2 to 5, the two destinations of a
  butterfly lie in one store half, unless the stage holds a reconstruction,
* while ``half_write`` of a half is low, the next value of every entry of
  that half (``entry_next``) equals its present value (``closed_half``).

The first property is what the second needs for the lower butterfly result.
The mutant opens the gate of a half only in cycles in which ``half_write``
is low and reset is not asserted, and the second property says that every
entry of the half then loads its own value. The store of the mutated lane
therefore follows that of the frozen lane in every cycle, and so does every
output. The proof holds for either half and for any lane, so it does not
depend on which of the two terms the draw mutated. The lane's own assertion
on the issue order is removed for the proof, because it holds only for the
job timing of the sequencer, which the proof leaves free.

Host write proof
~~~~~~~~~~~~~~~~

``tests/formal/host_write_proof.sv`` runs the frozen ``coefficient_store``
beside a copy that ``tests/formal/host_write_inverted.patch`` makes with the
mutation, on the same free inputs and from zeros. The six SRAMs are cut out,
and their read data is free in every step and the same in both copies. The
proof shows that the outputs of the two copies (``coefficient_done``,
``coefficient_read_data`` and ``coefficients``) and their SRAM pins (chip
enables, write enables, address and write data) are equal in every step.
Because the SRAM pins agree, real SRAMs in the two copies would hold the same
words and return the same read data, which is what the shared read data
stands for. ``coefficient_store`` and ``lane`` are the same in the ECO
revision, so both proofs hold for it as well.

Faults
~~~~~~

``make prove-mutants-fault`` runs each proof on a copy that must fail, and
passes only if the proof fails on the named property:

=====================================================  ==========================================  ================
patch                                                  change                                      failure
=====================================================  ==========================================  ================
``tests/formal/row_term_cleared.patch``                the row-load term of ``half_write`` stuck   ``closed_half``
                                                       at 0, so the gate stays shut while a row
                                                       enters the store
``tests/formal/host_write_output_inverted.patch``      the flag's output alone inverted, while it  one of the
                                                       holds its true value, so that every read    ``_equal``
                                                       becomes a write and every write a read      properties
=====================================================  ==========================================  ================

Both mutants and both faults were also applied by hand to scratch copies of
the repository, and the bench was run on each with ``signoff run
signoff/malabo_ftr.toml --only design,bench``. The bench passed all eleven
runs on each mutant, as a mutant that changes no output must. It failed on
both faults: all eleven runs on the inverted output, where the written
coefficients read back as 0, and the ten runs with frames on the cleared
row-load term, where point 0 of the first layer beat was 0.

Proof results
~~~~~~~~~~~~~

Both targets were run as committed at commit 7843992, one thread each,
beside a routing run on the same machine:

==================  ==============================================  ========
proof               result                                          time (s)
==================  ==============================================  ========
store gate          PASS, 36 properties                             44
host write          PASS, 7 properties                              256
store gate, fault   FAIL at ``g_entry[11].closed_half``, step 7     62
host write, fault   FAIL at ``done_equal``, step 5                  13
==================  ==============================================  ========

.. code-block:: text

   SBY  6:27:36 [build/malabo_ftr/formal/lane_half_write] DONE (PASS, rc=0)
   SBY  6:31:52 [build/malabo_ftr/formal/host_write] DONE (PASS, rc=0)
   SBY  6:32:54 [build/malabo_ftr/formal/lane_half_write_fault] summary:   failed assertion lane_half_write_proof.\g_entry[11].closed_half at lane_half_write_proof.sv:59.9-59.87 step 7
   the store gate proof caught the half gate that misses row loads
   SBY  6:33:07 [build/malabo_ftr/formal/host_write_fault] summary:   failed assertion host_write_proof.done_equal at host_write_proof.sv:58.5-58.53 step 5
   the host write proof caught the flag whose output alone is inverted

``signoff run signoff/malabo_ftr.toml --only mutants -j 4`` on the same
commit, whose bench is that of run rel-3, passed and still names the two
mutants as survivors, because the proofs do not change what the bench sees:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 503 s
           note: survivor 96 (control): rtl/lane.sv:205: 'load_row && load_half == half[0]' stuck at 1, in the logic of g_lane[1].u_lane.half_write
           note: survivor 106 (control): rtl/coefficient_store.sv:97: u_coefficient_store.host_write inverted

It caught 30 of 30 mutants over all modules (3 others proved equivalent by
the sign-off) and 18 of 20 in control logic. The proofs are not part of
``make ci``, because the RTL they read is frozen.

Gate-level checks
-----------------

Two simulations of the netlist cover what the RTL bench cannot see: the scan
chains as they are stitched, and the control outputs after reset when every
flop starts unknown. Both write the netlist of a database with OpenROAD's
``write_verilog`` into ``build/malabo_ftr/gatesim``, leaving out the tap
cells, and take the cell models from the kit's SS Liberty files through
Yosys (``read_liberty`` without ``-lib``). Yosys gives no model for the
clock gate, so ``tests/gatesim/clock_gate_cell.v`` models
``ICGx1_ASAP7_75t_R`` as its statetable does, a latch that is open while
``CLK`` is low followed by an AND. The SRAMs use the models in
``rtl/models``. Cells have no delay.

The database is ``build/malabo_ftr/final.odb`` unless you name another, and
the scan reports are read from the ``reports`` folder beside it:

.. code-block:: sh

   make check-scan-shift GATESIM_ODB=build/malabo_ftr/10_cts.odb THREADS=4
   make check-x-reset GATESIM_ODB=build/malabo_ftr/10_cts.odb THREADS=4

Each target fails when its testbench does not print its pass line, also when
the database, the report or a build step is missing.

Scan shift
~~~~~~~~~~

``make check-scan-shift`` builds ``tests/gatesim/scan_shift_tb.sv`` with
Verilator and shifts all eight chains at once with ``scan_en`` and
``test_mode`` high and both resets released. In test mode the reset
synchronizers pass the released pins through, so no register is held in
reset, and ``scan_en`` opens every clock gate through its test enable.
Chains 0 to 6 shift on ``core_clk`` and chain 7 on ``fabric_clk``, both at
the 10 ns shift period.

The testbench reads each chain's stitched length, inversion and clock from
``scan_chains.txt``. Every chain gets a pattern of its own: a lone one in
24 bits of zeros and a lone zero in 24 bits of ones, which walk through
every flop of the chain, then a 23-bit PRBS as long
as the longest chain plus 64 bits, with a seed for each chain so that crossed
chains cannot match. With the present chains the pattern is 1,059 bits and
the shift 2,953 cycles, which finds a chain up to twice the longest one.
After the shift the testbench searches for the one delay and polarity at
which the whole pattern comes back at ``scan_out``. A chain passes when that
delay equals its stitched length and the polarity its stitched inversion.
The run ends with ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.

Verilator was chosen for speed. Its build took 56 s to 92 s on 4 threads,
depending on the load of the machine, and the shift under a second, where Icarus Verilog needed 71 s for the shift alone
on ``10_cts.odb``. Because Verilator is two-state, it cannot show an unknown
flop. The same testbench under Icarus, four-state from unknown flops,
returned every pattern bit of every chain as a known value on
``10_cts.odb``.

``make check-scan-shift-fault`` swaps the ``SI`` connections of the 100th
and 300th flops of chain 3 in a copy of the database
(``tests/faults/swap_scan_inputs.tcl``). Chain 3 then runs through flops 0
to 99 and 300 to 946, and flops 100 to 299 form a loop of their own. The
target passes only if the check fails on chain 3 alone with a measured
length.

Both targets were run as committed with this section, on the scan and clock
tree databases of run route-2 (``9_scan.odb`` and ``10_cts.odb``), whose chains
are those of run scan-1. Every chain came back as stitched on both:

=======  ===========  =========  =============  ========
chain    clock        stitched   measured       polarity
=======  ===========  =========  =============  ========
0        core_clk     946        946            true
1 to 6   core_clk     947        947            inverted
7        fabric_clk   105        105            inverted
=======  ===========  =========  =============  ========

.. code-block:: text

   shifting 1059 pattern bits into every chain over 2953 cycles
   PASS chain 3: pattern back after 947 cycles, inverted, as stitched
   PASS chain 7: pattern back after 105 cycles, inverted, as stitched
   SCAN SHIFT PASS: 8 chains

The fault run on ``9_scan.odb`` failed as intended:

.. code-block:: text

   Swapped the scan inputs of g_lane\[1\].u_lane/store\[756\]$_DFFE_PP_ and u_coefficient_store/coefficients\[430\]$_DFF_P_ in chain 3 of 947 flops
   FAIL chain 3: pattern back after 747 cycles, inverted, but stitched 947, inverted (0 unknown)
   the scan shift simulation caught the swapped scan inputs

The target took 85 s on ``9_scan.odb`` and 97 s on ``10_cts.odb``, and the
fault target 88 s, all on 4 threads beside a global route on 8 threads. On
a quieter machine they took 66 s, 73 s and 73 s. The check shifts only. It does not
pulse ``scan_en`` low to capture, and it sees no timing, which the shift
mode's SDC covers.

Unknown state after reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-x-reset`` runs ``tests/gatesim/x_reset_tb.sv`` with Icarus
Verilog, four-state and with no initial values, so every flop, every clock
gate latch and the SRAMs' read data start unknown. The testbench fails if
the bank and coefficient SRAM models do not start unknown. Both clocks run
from time zero at their functional periods (1.0 ns and 2.5 ns). Both resets
are held for their minimum length of 40 ns and released together at
40.3 ns, between clock edges. ``test_mode`` and ``scan_en`` are low, both
streams and the AHB port are idle, and ``hready`` and ``m_layer_tready`` are
high.

Each control output is sampled at the falling edge of its clock in every
cycle from a stated edge after the release, for 400 ns (400 ``core_clk`` and
160 ``fabric_clk`` cycles), and fails if it is ever X or Z. The edges follow
from the reset synchronizer, which releases in its two synchronizer flops at
the first and second edges after the pin rises and in its two pipeline flops
at the third and fourth, so that the domain leaves reset at the fifth edge
(specification, Resets).

.. list-table::
   :header-rows: 1

   * - outputs
     - clock
     - from edge
     - reason
   * - ``s_slope_tready``, ``m_layer_tvalid``, ``m_layer_tlast``,
       ``m_layer_tuser``
     - ``core_clk``
     - 5
     - the core leaves reset at this edge, and these outputs come from
       registers that the reset sets
   * - ``hreadyout``, ``hresp``
     - ``fabric_clk``
     - 8
     - the slave leaves reset at the fifth edge, a transfer held through the
       reset gets its two ERROR cycles at the sixth and seventh, and
       ``hresp`` falls at the eighth

``m_layer_tdata``, ``hrdata`` and ``scan_out`` are data and are reported
with their unknown bits, not judged.

``make check-x-reset-fault`` gives the flop behind ``m_layer_tvalid`` its own
state through an inverter in place of its reset logic, in a copy of the
database (``tests/faults/unreset_layer_valid.tcl``), and passes only if the
check names ``m_layer_tvalid``.

Results
~~~~~~~

On ``9_scan.odb`` and ``10_cts.odb`` of run route-2 the check fails, on
``hreadyout`` and ``hresp``. The four core outputs are known from the fifth
edge on:

.. code-block:: text

   40.3 ns: both resets released
   45.0 ns: core_clk edge 5 after release, checking from here
     s_slope_tready  1
     m_layer_tvalid  0
     m_layer_tlast   0
     m_layer_tuser   0
   60.0 ns: fabric_clk edge 8 after release, checking from here
     hreadyout       x
     hresp           x
   Data outputs, not judged: m_layer_tdata 256 of 256 bits unknown, hrdata 32 of 32, scan_out xxxx1xxx
   FAIL hreadyout unknown in 160 of 160 checked cycles, first at 60.0 ns
   FAIL hresp unknown in 160 of 160 checked cycles, first at 60.0 ns
   X RESET FAIL: 2 of 6 control outputs unknown after reset

The cause is in the AHB slave. Its data phase flops (``wait_q``,
``held_q`` and ``hresp_q``) are not cleared by the reset, so that a transfer
in its data phase keeps its wait states through the reset and ends with
ERROR (specification, Resets). In reset each of them keeps its value or takes
one chosen by ``wait_q`` and ``hresp_q``, so a flop that starts unknown
stays unknown through the reset and after it, and ``hreadyout`` (the
inverse of ``wait_q``) and ``hresp`` with it. A real circuit settles within
three ``fabric_clk`` cycles after the release, and the interface says that
the data phase state is undefined at power-up. An RTL simulation does not
show the case either, because Icarus takes an unknown ``if`` condition as
false and so leaves reset with the slave idle. The check is left failing
until the slave's reset clears these flops in a way that keeps the held
transfer. One way is to clear ``wait_q`` in reset while ``hready`` is high,
because ``hready`` is low whenever a transfer to this slave is held in its
data phase.

The fault run on ``9_scan.odb`` added the line that the target looks for:

.. code-block:: text

   Holding u_layer_egress/m_layer_tvalid$_SDFFE_PP0P_ on its own state, without reset, behind m_layer_tvalid
   FAIL m_layer_tvalid unknown in 400 of 400 checked cycles, first at 45.0 ns
   the reset simulation caught the layer valid flop without reset

The check took 16 s to 21 s and the fault target 15 s to 20 s. It runs idle and sends no
traffic after the reset, so an unknown register inside the tile shows only
where it reaches a checked output while the tile is idle.

Not covered
-----------

These behaviours are specified but not checked by the bench:

* ``ERROR_COUNT`` holding at 0xFFFF and ``FRAME_COUNT`` wrapping, which take
  too many frames,
* a coefficient changed during a frame, since the frequency at which the new
  value is first used depends on the schedule (the bench rewrites coefficients
  with their own values during a frame instead),
* a clip and a write that clears ``SATURATED`` in one cycle, and ``HOLD``
  written in the cycle of a frame start,
* ``ZERO_MODES`` of the ECO revision,
* scan, which has its own shift simulation.

Final database of run pass-1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran both checks on ``final.odb`` of run pass-1, whose RTL
clears the AHB slave's data phase in reset while ``hready`` is high. Every
chain came back after its stitched length and polarity (946 true, six of 947
inverted, 105 inverted). In the four-state run every control output was known
from the first checked cycle, with ``hreadyout`` 1 and ``hresp`` 0, so the
unknown AHB outputs of run route-2 are gone. ``m_layer_tdata`` and ``hrdata``
stay unknown after an idle reset, as data outputs may.
