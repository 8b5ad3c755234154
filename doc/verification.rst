Vertex shader verification
==========================

The testbench ``vshader_tb`` checks ``vshader`` at its ports only. It was
written from *Vertex shader specification* and *Vertex shader interface*, and
it takes every expected output beat from the cases of the reference model in
``tests/cases``. A run passes when its last line is ``BENCH PASS``. Any
mismatch, failed assertion or time-out prints an ``ERROR`` line, and the run
then ends with ``BENCH FAIL``.

Testbench
---------

The block stands once, as ``dut``, with every port connected by name. The
test sequences are class methods, so that Verilator compiles each of them
once instead of inlining every register access into one process.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/vshader_tb.sv``
     - top module, clocks, watchdog and test selection
   * - ``tb/vshader_tb_if.sv``
     - the ports, the reset models and the state that the parts share
   * - ``tb/vshader_tb_pkg.sv``
     - register addresses, case reader and error count
   * - ``tb/vshader_tb_host.sv``
     - register host, a class that drives the four-phase handshake
   * - ``tb/vshader_tb_tests.sv``
     - test sequences, one method for each run
   * - ``tb/vshader_tb_source.sv``
     - attribute stream source with random ``attr_valid`` gaps
   * - ``tb/vshader_tb_sink.sv``
     - vertex stream sink with random and long ``vtx_ready`` stalls, and
       the scoreboard
   * - ``tb/vshader_tb_checks.sv``
     - port assertions and the reset models
   * - ``tb/vshader_tb_known.sv``
     - checks that no control output is X or Z after reset

The clock ``clk`` takes its period from ``+period_ns``. The register clock
``reg_clk`` runs at 20 ns from an odd offset. The reset runs choose the
offset at random and stretch single ``reg_clk`` cycles between trials, in
steps that never put a ``reg_clk`` edge on a ``clk`` edge. ``test_mode``,
``scan_en`` and ``scan_in`` stay at 0.

The sink judges no beat before the first reset has taken effect, because
the outputs stand undefined until then. On the netlists, which sign-off
also starts from random states and from all ones, a vertex beat came at
3.8 ns, one edge before the synchronized reset acted.

The register host raises ``reg_req`` with address and data 1 ns after a
``reg_clk`` edge and holds them until it samples ``reg_ack`` high. It then
lowers ``reg_req`` and waits for ``reg_ack`` to fall before the next access.
While it is idle it changes ``reg_we``, ``reg_addr`` and ``reg_wdata`` in
every cycle, because the block must sample them only with a request. It
fails a run when ``reg_ack`` does not come within 400 cycles or when
``reg_rdata`` is not 0 with the acknowledge of a write.

A case is loaded while the block is drained. The host writes the
instructions up to the last nonzero one, the constant rows that are nonzero
or named by a constant source, ``IN_COUNT`` and ``OUT_COUNT``, reads the
counts back and clears ``HOLD``. The source then sends the input beats, and
the scoreboard compares every output beat, data and ``vtx_last``, with
``out.hex`` in order. It reports the first eight mismatches of a case with
their beat, vertex and attribute numbers. After the last beat the host sets
``HOLD`` and polls ``STATUS`` until ``DRAINED`` is set. A ``STATUS`` read that
shows ``DRAINED`` while an expected beat has not left fails the run.

Every run has a watchdog on simulated time, and every wait for the block has
its own limit. Progress lines report the case, the loading, every 1024 beats
on both streams and each reset trial.

Running the bench
-----------------

Build the bench with Verilator from the top of the repository, with the
kit's SRAM models and cell library.

.. code-block:: sh

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
   verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
     --top-module vshader_tb -Mdir build/tb/obj -o vshader_tb \
     $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
     $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v \
     rtl/*.sv tb/vshader_tb_pkg.sv tb/vshader_tb_if.sv tb/vshader_tb_host.sv \
     tb/vshader_tb_tests.sv tb/vshader_tb_source.sv tb/vshader_tb_sink.sv \
     tb/vshader_tb_checks.sv tb/vshader_tb_known.sv tb/vshader_tb.sv
   build/tb/obj/vshader_tb +test=workload +period_ns=7.5

.. list-table::
   :header-rows: 1

   * - plusarg
     - use
   * - ``+test=NAME``
     - the run, from the table below
   * - ``+period_ns=P``
     - ``clk`` period in ns, 7.5 in every run
   * - ``+seed=N``
     - seed of the random gaps, stalls and reset points, 1 by default
   * - ``+case_root=DIR``
     - folder of the cases, ``tests/cases`` by default
   * - ``+fault=NAME``
     - corrupts the copy of a port that one check sees, so that you can see
       the check fire; no run uses it

The twelve runs take about 6 s together on one thread, without the build.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 16 44 28

   * - run
     - cases
     - what it checks
     - covers
   * - ``workload``
     - ``workload``
     - Every output beat with ``vtx_ready`` held high and no input gaps.
       It prints ``FIGURE vertex_cycles N``, the cycles from the last beat
       of vertex 31 to the last beat of vertex 287 divided by 256, and a
       line when N is above 8.00. It also prints the window's start and end
       times as ``window_start_ns`` and ``window_end_ns``.
     - specification, Throughput; review finding 1
   * - ``random``
     - ``random_1``, ``random_2``, ``random_3``
     - Three random programs one after the other, with 30% gaps on
       ``attr_valid``. Each program change goes through ``HOLD`` and
       ``DRAINED``.
     - specification, Instruction set, Interlock and Hold and drain; review
       findings 2, 3 and 11
   * - ``datapath``
     - ``swizzle``, ``saturate``
     - Swizzles, negation, write masks, saturation of the 48-bit sums and
       of write-back, and rounding of halves.
     - specification, Operand preparation and Operations; review findings
       3 and 6
   * - ``loops``
     - ``loops``, ``loop_nests``
     - Loop counts of 1 and 256 passes, nested loops, and the end bit on
       ``ENDLOOP``. ``loop_nests`` runs counts whose bits differ between the
       slots while both slots loop at once, so that a count loaded into the
       wrong slot or level changes the number of passes.
     - specification, Program flow
   * - ``scalar``
     - ``scalar``, ``addend``
     - ``RCP`` and ``RSQ`` special values and their hazards. ``addend``
       reads a pending scalar destination through addend C alone, and reads
       temporaries on C right after they are written.
     - specification, Scalar unit and Interlock; review findings 2 and 11
   * - ``backpressure``
     - ``workload``
     - 25% gaps on ``attr_valid``, ``vtx_ready`` high 60% of the time, and
       three stalls of 1000 cycles. At the end of each long stall no beat
       may have been taken for 40 cycles and ``attr_ready`` must be low,
       and no beat may be lost.
     - interface, Streams; specification, Buffers
   * - ``regs``
     - ``workload``
     - Reset values, unmapped addresses (read 0, no error), writes to
       ``STATUS``, ``ERROR`` write 1 to clear, out-of-range counts, and the
       counts at their limits while drained. While the workload runs, the
       host reads constant rows and checks them, writes constant rows with
       the values they hold, writes and reads code (ignored, read 0,
       ``ERROR`` and ``STATUS`` bit 1 set, then cleared), writes the counts
       (ignored, error) and touches unmapped addresses. The outputs must not
       change, and the code must read back unchanged after the run.
     - interface, Address map and Where requests meet; review finding 7
   * - ``partial``
     - ``partial``, ``batches``
     - Draws of 1, 7, 9 and 21 vertices back to back, with ``vtx_last``
       checked on every beat. ``batches`` runs a one-instruction program
       over many small draws with ``vtx_ready`` high 35% of the time, so
       that both input buffers pass through every ownership state, and a
       batch can return to the writer in the cycle in which it is taken.
       Then 40 trials replay four draws of ``batches`` (16, 1, 17 and 5
       vertices) against one constant access each, described under
       *Batch end trials* below.
     - specification, Buffers; review findings 4 and 13
   * - ``reset_core``
     - ``random_2``
     - ``rst_n`` alone at 4 ``clk`` cycles. First it is swept over a write
       of ``CTRL``, a read of ``CTRL`` and a constant write, at twelve
       points (four for the constant write) in each ``reg_clk`` cycle from
       the request to two cycles past the end of the transfer. Then it hits
       the stream at four random points, with and without register traffic.
       After each reset it checks the outcome below, the reset values,
       ``DRAINED``, and code and constant words, and raises an access in the
       first ``reg_clk`` cycle after ``rst_n`` rises. A whole case then runs
       with only the counts written again, so the kept code and constants
       must still be right.
     - specification, Resets; interface, Where requests meet; review
       finding 5
   * - ``reset_reg``
     - ``workload``
     - ``reg_rst_n`` alone at 4 ``reg_clk`` cycles, five times while the
       workload streams and the host reads and writes constants. The case
       must complete with every beat right. Then it is swept over a constant
       write, a code write and a constant read at four points in each cycle
       of the transfer, followed by a read of the same word in the first
       ``reg_clk`` cycle after the reset. At the end every word that the
       bench has written is read back.
     - specification, Resets; interface, Where requests meet; review
       finding 5
   * - ``reset_both``
     - ``workload``
     - Both resets at their minimum lengths, together, core first and
       register first, each twice from a random point in the stream, three
       times with the host busy. After each, the reset values, ``DRAINED``
       and kept words are checked. A whole case then runs with only the
       counts written again, and every written word is read back.
     - specification, Resets; review finding 5
   * - ``drain``
     - ``drain_a``, ``drain_b``, ``hold_reopen``
     - ``HOLD`` set while the last draw of ``drain_a`` is open, with the
       source paused so that the draw is still open. A code write before
       ``DRAINED`` must be ignored and set the error bit. The draw must
       finish and leave completely with ``drain_a``'s ``OUT_COUNT``, no beat
       after ``attr_last`` may be taken although the source offers one, and
       ``DRAINED`` must not show before the last beat has left. ``drain_b``
       is then loaded and run. Last, ``hold_reopen`` starts a draw of 3
       vertices, pauses the source after 6 beats, and writes ``CTRL`` to 1,
       0 and 1 while no beat is taken. ``attr_ready`` must stay high after
       the first write. The writer must then take the other 6 beats within
       200 cycles and refuse the beat offered after ``attr_last`` for 20
       cycles, and ``DRAINED`` must come within 10 us with every vertex beat
       matching.
     - specification, Hold and drain; interface, Hold and drain

Enter the runs in the bench's ``plusargs`` list as ``+test=NAME``, one
entry each. ``+test=hold_reopen`` runs only the last part of ``drain``, so it
has no entry of its own.

Batch end trials
----------------

A constant access takes the turn of one slot, so the vertex before the last
one of a batch can end after the last one. A buffer that counts its vertices
waits for both, and a buffer released on its last vertex would still be read
or written by the late one. The ``partial`` run forces this case at the end of
both an input batch and an output buffer.

Each trial waits for a ``reg_clk`` edge that comes less than a third of a
``clk`` period after a ``clk`` edge. The two clocks repeat their phases every
three ``reg_clk`` cycles, so the constant access raised 10 ``reg_clk`` cycles
later lands on the same ``clk`` cycle after that edge in every trial. The
stream starts one ``clk`` cycle later in each pair of trials, so over 20 pairs
the access meets every vertex of the 16-vertex batch in turn. The
one-instruction program of ``batches`` retires one vertex a cycle, and an
access on the turn of vertex 14 lets vertex 15, the last of its input batch
and of its output buffer, end first. The 1-vertex draw behind the full batch
fills the other input buffer, so the writer holds the next beat and writes the
batch's buffer as soon as it is returned. The four draws fill five batches and
seven output buffers, so the second trial of each pair uses the other input
and output buffers. The accesses alternate between a read, which is checked,
and a write of the value already held.

The bench itself can't see the order in which vertices end, so
``make check-early-release`` shows that the trials reach the case. It applies
``tests/cases/early_release.patch`` to a copy of ``rtl/``. In that copy an
input batch returns to the writer when the vertex in its last entry retires,
and an output buffer goes to the streamer in the cycle after the vertex in its
last entry completes write-back. The target builds the bench on the copy, runs
``partial`` with ``+verilator+error+limit+1000`` so that the run goes on past
each failed assertion, and fails unless ``no_write_during_read`` and
``one_access_a`` or ``one_access_b`` fire during the trials and the run ends
with ``BENCH FAIL``. It takes about 25 s, most of it the build, and runs in
CI. The table gives the counts of one run of the target.

.. list-table::
   :header-rows: 1

   * - assertion, on the early release copy
     - failures before the trials
     - failures in the trials
   * - ``no_write_during_read``
     - 0
     - 16
   * - ``read_owned_buffer``
     - 0
     - 16
   * - ``one_access_a``
     - 0
     - 12
   * - ``one_access_b``
     - 0
     - 12
   * - ``write_to_shader_buffer``
     - 0
     - 24

With the one-instruction program a slot that loses one turn stays a turn
behind the other until the batch ends. Every trial that delays the slot
holding vertex 14 therefore fires, which is the case for an access on the
turn of vertex 0, 2 and so on up to 14, in both buffers. On the unpatched RTL
the same run passes, and ``make check-early-release RELEASE_PATCH=`` (no
patch) fails with ``FAIL: the batch end trials did not fire both single-port
assertions``. The other eleven runs were also run once on the early release
copy with seed 1.
``regs`` passed, so its constant accesses never met the end of a buffer.
``reset_reg`` and ``reset_both`` failed on the same assertions, through their
background constant traffic, and the other eight passed.

Port checks
-----------

Each check below prints its name with the ``ERROR`` line. The ``+fault``
column names the plusarg that makes it fire, so you can see that it works.

.. list-table::
   :header-rows: 1
   :widths: 18 54 28

   * - check
     - rule
     - fires with
   * - ``vtx_hold``
     - Once ``vtx_valid`` is high, it stays high and ``vtx_data`` and
       ``vtx_last`` stay unchanged until the beat is taken, unless a core
       reset is under way.
     - ``+fault=vtx_hold`` in ``backpressure``
   * - ``ready_in_reset``
     - ``attr_ready`` is low while the core is in reset.
     - ``+fault=ready_in_reset``
   * - ``valid_in_reset``
     - ``vtx_valid`` is low while the core is in reset.
     - ``+fault=valid_in_reset``
   * - ``ready_off_edge``
     - ``attr_ready``, ``vtx_valid``, ``vtx_data`` and ``vtx_last`` change
       only on ``clk`` rising edges.
     - ``+fault=ready_off_edge``
   * - ``ack_without_req``
     - ``reg_ack`` rises only while ``reg_req`` is high.
     - ``+fault=ack_without_req``
   * - ``ack_falls_early``
     - ``reg_ack`` falls only after the block has sampled ``reg_req`` low.
     - ``+fault=ack_falls_early``
   * - ``ack_in_reg_reset``
     - ``reg_ack`` is low while the register domain is in reset.
     - ``+fault=ack_in_reg_reset`` in ``reset_reg``
   * - ``rdata_hold``
     - ``reg_rdata`` does not change while ``reg_ack`` is high.
     - ``+fault=rdata_hold``
   * - ``ack_off_edge``
     - ``reg_ack`` and ``reg_rdata`` change only on ``reg_clk`` rising
       edges, also when a reset asserts.
     - ``+fault=ack_off_edge``
   * - ``known_core``, ``known_reg``
     - After the first reset, ``attr_ready``, ``vtx_valid``, ``vtx_last``
       and ``reg_ack`` are never X or Z, nor ``vtx_data`` with
       ``vtx_valid`` or ``reg_rdata`` with ``reg_ack``.
     - X and Z driven on the inputs of ``vshader_tb_known`` in Icarus
       Verilog, because Verilator has two states

The bench also fails a run when ``attr_ready`` is high while ``HOLD`` is set
and no draw is open (after a reset, after ``HOLD`` is written between draws,
and after a drained draw), when an attribute beat past the case is taken,
and when a vertex beat arrives that no accepted vertex explains.

Resets
------

The bench never moves a reset on a clock edge, so it knows at which edge a
reset takes effect and at which it ends. It expects the domain to be cleared
one cycle after the reset takes effect, because *Vertex shader
specification*, section Resets, gives one cycle of the minimum length to
clearing. The core outputs must therefore be low from the third ``clk``
edge after ``rst_n`` falls up to the first edge after the reset ends, and
``reg_ack`` likewise on ``reg_clk``.

No register access is carried out while the core is in reset. The bench
therefore sorts each access of a ``rst_n`` sweep by the time of its
``reg_ack``.

.. list-table::
   :header-rows: 1

   * - ``reg_ack`` rose
     - write of 0 to ``CTRL``
     - read of ``CTRL`` (``HOLD`` clear before)
     - constant write
   * - before the reset ended
     - ``CTRL`` reads 1, because the reset set ``HOLD``
     - returns 0
     - the new value is kept
   * - after the reset ended
     - ``CTRL`` reads 0 if the write was carried out after the reset, or 1
       if it was carried out before and its acknowledge waited in the
       synchronizer
     - returns 1 or 0, for the same two reasons
     - the new value is kept

The second row allows both outcomes because *Vertex shader interface*,
section Where requests meet, does. The bench can't tell them apart from the
ports, so for those accesses it checks only that each completes once with
one of the two values.

In a ``reg_rst_n`` sweep the swept write must be found with its old or its
new value, and with the new value when the host saw ``reg_ack``. No other
word may change, and the access raised in the first cycle after the reset
must complete with the right data.

What is not checked
-------------------

The bench sees only the ports. The rules that no input SRAM is written and
read in one cycle and that an output SRAM takes one access per cycle (review
findings 1, 2 and 13) are RTL assertions beside the SRAMs, not bench checks.
They fail a run when they fire in the bench, but the bench can't tell
whether a run reached them, so ``make check-early-release`` shows it for
review finding 13. Scan shift, ``test_mode`` and the scan chains are outside
the bench.
Throughput is measured in the ``workload`` run only, and signoff judges the
figure against its goal. The X and Z checks can fire only in a four-state
simulator. Constant rows that a case neither names nor fills are not
written, so their contents after power-up never reach a checked output.
Resets never fall on a clock edge, so the uncertain first stage of a reset
synchronizer is not exercised.

Mutants
-------

The sign-off mutant check draws 50 mutants of the RTL. All but one are
caught by the twelve runs. The one left, in the sequencer's scalar write
(``scalar_done && tag_valid[0]`` with the tag's valid bit stuck at 1), is
equivalent: a scalar result always finishes with its tag in the first entry,
because every start follows its issue by a fixed two cycles and the 18-cycle
spacing keeps the results in order. The sign-off check still counts it as a
survivor.

``make prove-scalar-tag`` proves the equivalence with SymbiYosys. The harness
``tests/release/scalar_tag.sv`` joins the sequencer, the operand stage and the
scalar unit and leaves every other input free in every cycle: instruction
words, register-port accesses, batch and entry states, and the core reset
after the first cycle, which starts in reset. It asserts that ``scalar_write``
equals ``scalar_done`` in every cycle, which is ``scalar_done |->
tag_valid[0]``. The RTL's own assertions are removed from the harness, because
some of them hold only under the register port's rules. The proof runs on
``abc pdr`` with z3 for traces, never on Yices, and a cover task on ``smtbmc
z3`` must reach a written scalar result after a core reset in mid-run, so that
the free inputs are seen to reach the property. Each task stops after 600 s,
and the target fails unless both pass, so an undecided proof fails. ``make
prove-scalar-tag-bad`` runs the proof on a copy of the sequencer that pushes
no tag for ``RSQ`` and requires it to fail. Neither target is in CI.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make prove-scalar-tag``
     - proof passed in 2 s, cover reached at step 25 in about 25 s
   * - ``make prove-scalar-tag-bad``
     - proof failed, with a trace that violates ``result_tagged``

Own checks
----------

Six checks of the project's own stand beside the bench, and each has a
target that shows it failing on a bad input.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad input
   * - ``make check-xprop``
     - An Icarus four-state simulation of the RTL. After both resets have
       been held for their minimum lengths, no control output
       (``attr_ready``, ``vtx_valid``, ``vtx_last``, ``reg_ack``,
       ``scan_out``) may be X or Z in any cycle, through register accesses
       and a short stream of the ``addend`` case. Icarus drops the RTL's
       concurrent assertions (``-gsupported-assertions``).
     - ``make check-xprop-bad``, on a copy of the RTL without the reset of
       ``vtx_valid``
   * - ``make check-scan``
     - A Verilator simulation of the placed netlist in shift mode, with
       cell models from the kit's Liberty. It measures each chain's length
       from ``scan_in[k]`` to ``scan_out[k]``, shifts a walking one and
       2,048 pseudo-random bits through all eight chains, and requires the
       chains to be balanced within one flop.
     - ``make check-scan-bad``, on a netlist with one scan input cut
   * - ``make check-tm2``
     - The kit's TopMetal2 wide-line spacing rule (TM2.bR) measured on the
       GDS: 5 um between lines where one is wider than 5 um and they run
       side by side for over 50 um.
     - ``make check-tm2-bad``, on two drawn straps 3 um apart, with a pair
       6 um apart that must pass
   * - ``make check-early-release``
     - The ``partial`` run on a copy of the RTL that releases buffers early
       must fire ``no_write_during_read`` and ``one_access_a`` or
       ``one_access_b`` during the batch end trials.
     - ``make check-early-release RELEASE_PATCH=``, on the unpatched RTL
   * - ``make check-hold-reopen``
     - The ``hold_reopen`` part of ``drain``, alone, on copies of the RTL
       with ``TEMPS`` 4 and 8. It must end with ``BENCH PASS``.
     - The same target, on copies patched with
       ``tests/cases/hold_reopen.patch``, in which clearing ``HOLD`` closes
       the open draw. There the run must report the beats not taken and
       ``DRAINED`` not set, and end with ``BENCH FAIL``.
   * - ``make prove-scalar-tag``
     - Proof that every scalar result finds its tag at the head of the
       sequencer's queue, with a cover that the inputs reach it.
     - ``make prove-scalar-tag-bad``, on a sequencer that pushes no tag for
       ``RSQ``

Sign-off does not allow the bench to set a parameter of the block, so
``make check-hold-reopen`` builds the bench four times, each on its own copy
of ``rtl/`` in ``build/hold_test``, with the default of ``TEMPS`` in
``vshader`` set to 4 or 8. In one run of the target, the patched copies took 6 of the 12 beats and
never set ``DRAINED`` at both ``TEMPS`` values, and the RTL took all 12,
refused the extra beat and drained with every vertex beat matching. The
target took 64 s with 4 Verilator threads, most of it the four builds, and
runs in CI.

On the placed design of the runs table's last run, ``check-scan`` measured
chain 0 at 643 flops and chains 1 to 7 at 642, and passed both patterns
unchanged. The TopMetal2 check has no final GDS to read yet.

