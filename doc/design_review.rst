Vertex shader design review
===========================

The plan of the block was reviewed before any design work, from the
requirements and the plan alone, and a second set of cases came later from a
reading of the plan. Rows 18 to 24 come from a review of the zoned placement
(the regions, gap blockages, zone buffers, clock copies and scan order of
*Placement* in the flow document), made from the requirements and a
description of that floorplan alone. Each row below is a case that breaks the plan as first
written, its severity, the fix that the specification now carries, and the
testbench run or flow step that covers it. The runs are those of *Vertex
shader verification*.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A batch handed over one edge early puts the first read address and
       the last write on the same SRAM edge, and the writer then waits for
       the whole batch, so the workload runs at 16 cycles a vertex.
     - serious
     - A batch is handed over whole in the cycle of its last write, and its
       first read goes out a cycle later. A slot fetches address 0 when it
       retires. The writer has a two-entry skid buffer behind a registered
       ``attr_ready``.
     - run ``workload`` (``vertex_cycles`` at most 8.00), and the RTL
       assertion that no input SRAM is written and read in one cycle
   * - 2
     - An ``RCP`` into an output lands 21 cycles after issue, in the cycle
       in which the other slot writes the same single-port output SRAM, and
       one write is lost.
     - serious
     - Scalar destinations are temporaries only. Decode turns a scalar with
       an output destination into a no-operation. An output buffer goes to
       the streamer only after all its write-backs have landed.
     - runs ``random`` and ``scalar``, and the RTL assertion of one access
       per output SRAM per cycle
   * - 3
     - With one accumulator per lane, slot 1's ``MUL`` overwrites the
       accumulator between slot 0's ``MUL`` and ``MAC``, and both vertices
       get mixed sums.
     - serious
     - Each lane keeps one 48-bit accumulator per slot, selected by the slot
       bit that travels with the instruction.
     - runs ``random`` and ``datapath`` (accumulate chains in both slots),
       checked against the reference model
   * - 4
     - Numbering output entries by stream position breaks after a partial
       batch, and every later draw end costs about 48 cycles.
     - moderate
     - Each side keeps its own buffer toggle and entry counter, flipped and
       cleared when a batch or an output buffer closes.
     - run ``partial`` (draws of 1, 7, 9 and 21 vertices back to back)
   * - 5
     - A register reset while the core samples the held bus writes a wrong
       word to a wrong address, and a core reset alone lets ``reg_ack`` rise
       with zero data.
     - serious
     - Holding registers have no reset and load only when a request is
       taken. Each domain clears only its own side of the handshake, and the
       internal handshake completes on its own. A request that the core has
       taken completes once.
     - runs ``reset_core``, ``reset_reg`` and ``reset_both``, swept over
       each cycle of a register transfer at the minimum reset length
   * - 6
     - A ``DP4`` of four components of 20000.0 with coefficients of 0.9
       sums to 1.546e14 raw units, wraps negative in a 48-bit tree, and
       saturates to 0x8000_0000.
     - serious
     - The tree is 50 bits wide, and the tree's sum and every accumulate
       add saturate to 48 bits.
     - run ``datapath`` (case ``saturate``) and the model's known-answer
       test
   * - 7
     - A register write steals the code SRAM in a fetch cycle, and a 64-bit
       instruction written in two halves runs half old and half new.
     - serious
     - Code is read and written only while the shader is drained, and is
       otherwise ignored with a sticky error bit. Constant writes keep the
       one-cycle steal.
     - runs ``regs`` and ``drain``
   * - 8
     - 40 um halos on both macros of an 80 um channel leave no rows, and the
       capture flops end up too far from the SRAM outputs. Tying 141 BIST
       pins per SRAM needs over 1,400 tie cells.
     - serious
     - Halos are 40 um on a macro's outer edges and 5 um on its pin edge.
       The BIST inputs share their functional twins' nets, and only the BIST
       enable, clock and strobes are tied.
     - the floorplan check in CI (halos and channel rows), and the
       electrical check of the SRAM output nets at sign-off
   * - 9
     - Pairing the SRAMs by buffer puts the A and B copies of a bit 400 um
       apart, and the read path misses setup by 0.39 ns.
     - serious
     - The SRAMs are paired by half, so the A/B select sits at both copies'
       pins, and the stream pins sit beside their half's channel.
     - placed timing at the slow corner on every SRAM read and write path
       (``scripts/sram_paths.tcl``, run record *Adder mapping*)
   * - 10
     - The size estimate left out ties, hold buffers and the reset and
       scan-enable trees, and the cell area was low for the kit.
     - moderate
     - The estimates count the placement additions and about 480,000 um2
       of cells. ``TEMPS`` is set from the counted size.
     - the first synthesis and placement counts in the runs table
   * - 11
     - A vertex that ends on ``RCP r0`` starts the next vertex in its slot,
       and the old result overwrites the new vertex's ``r0`` 21 cycles later.
     - serious
     - A slot issues an end bit only when no scalar result of its own is
       pending.
     - runs ``scalar`` and ``random`` (scalar as the last instruction)

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - Held and idle is not drained. With 14 vertices still in an input
       buffer, the host loads a new program and ``OUT_COUNT`` after the
       slots go idle, and the old vertices run the new program or leave with
       the wrong beat count.
     - serious
     - ``HOLD`` now acts between draws. The writer finishes the open draw
       and stops, the block sends everything it holds, and only then sets
       ``DRAINED``. Code, ``IN_COUNT`` and ``OUT_COUNT`` are written only
       while drained.
     - run ``drain``, and run ``regs`` for writes while not drained
   * - 13
     - A buffer released on its last vertex while the vertex before it, in
       the other slot, still writes it. A constant access that delays one
       slot makes vertex 6 write after vertex 7 released the output buffer.
     - serious
     - Each buffer counts its vertices. An input batch returns to the
       writer when all its vertices have ended, and an output buffer goes to
       the streamer when all its vertices have completed write-back.
     - run ``partial`` (a constant access swept over every vertex of a
       full batch, in both input and both output buffers) and the RTL
       single-port assertions, which ``make check-early-release`` shows
       firing on a copy of the RTL that releases the buffers early
   * - 14
     - ``rst_n`` falls just before an edge while the core writes a
       register word to an SRAM. The flops behind the enable and the
       address clear at different times, so a wrong row is written.
     - serious
     - Both resets are synchronized on assertion as well as release. Every
       SRAM input then changes a clear-to-output delay after a clock edge,
       and the SDC enables the clear-to-output arcs, so static timing checks
       that change as a path from the synchronizer. An access launched
       before the reset completes.
     - runs ``reset_core`` and ``reset_both`` (code and constants are kept
       through a reset during register writes); sign-off's timing, which
       checks recovery and removal at the clear pins and, since the SDC
       enables the clear-to-output arcs, setup and hold of the paths on
       through them; and ``make check-reset-timing``, which reports both
       for each mode and corner. At the slow corner these paths miss setup
       in the current layout (README, Status)
   * - 15
     - A later instruction writes the temporary that a pending ``RCP`` will
       write, and the late scalar result then overwrites the newer value.
     - serious
     - An instruction that reads or writes the destination of a pending
       scalar result of its slot stalls until the result is written.
     - runs ``scalar`` and ``random`` (a write of a pending scalar
       destination)
   * - 16
     - ``rst_n`` alone forces ``reg_ack`` low at once, inside the host's
       setup window, and a host without a synchronizer can go metastable.
     - serious
     - No reset clears a flop of the other domain. ``reg_ack`` changes only
       on ``reg_clk`` edges, and the other domain sees a reset only through
       the handshake synchronizers. A request that a core reset interrupts
       is carried out once, before or after the reset, and acknowledged
       once.
     - runs ``reset_core`` and ``reset_both``, whose port assertion checks
       that ``reg_ack`` changes only on ``reg_clk`` edges
   * - 17
     - The flat SRAM stacks close each channel at the die edge and open it
       only toward the centre. About 800 nets join a channel to the other
       channel of its group or to the datapath above, their straight path
       crosses an SRAM that blocks both vertical routing layers, and global
       routing keeps an overflow near 2,700 after 25 iterations.
     - serious
     - The buffer SRAMs stand upright in four columns a side, each pair
       facing across a channel that opens north into the datapath. Nets
       between channels cross the SRAMs on Metal5, and the columns are
       placed so that the core's TopMetal1 straps land on their supply pins.
     - global routing of the full design without overflow, and the
       floorplan check of orientations, channels, rows and SRAM supply vias
   * - 18
     - Buffers that a repair adds after the regions are gone land where
       legalization puts them. A hold buffer halfway between the ``lo`` band
       and the bottom of the ``hi`` channel falls in the west gap, which the
       halos cover, and is legalized 147 um into the ``lo`` channel, so its
       net joins two zones and detours 1,463 um instead of 752 um.
     - serious
     - The zone step follows every repair, after placement, after the clock
       tree, after global routing and in the timing ECO, and always on legal
       places. ``make check-zones`` counts the nets that join two zones on
       the final layout and fails on any.
     - ``make check-zones`` in ``make signoff``, and global routing overflow
   * - 19
     - The zone buffers are ``sg13g2_buf_4`` and nothing sizes them. One that
       takes 32 select pins down a 784 um channel drives about 0.35 pF
       against the 0.9 ns transition limit.
     - moderate
     - ``repair_design`` runs after every zone step, and its own buffers pass
       through the zone step again. The repair after global routing and the
       ECO follow.
     - sign-off's electrical check
   * - 20
     - A channel narrower than the 75.6 um strap pitch can be left without a
       TopMetal1 strap of one supply, and its rows then have no VDD.
     - moderate
     - None needed at the current places: each channel holds a VSS and a VDD
       strap (``lo`` input channel 174.9 and 179.3 um, ``hi`` 552.9 and
       557.3 um, output channels 1,460.1 and 1,464.5 um and 1,838.1 and
       1,842.5 um). The zoned placement moves no SRAM.
     - sign-off's power grid check (no unconnected instance) and IR drop
   * - 21
     - The targets listed with the floorplan leave out the fast corner's 3%
       late clock cell derate and the clock uncertainties, so hold repair to
       that list would leave paths into the channels short.
     - moderate
     - None needed: the derate and the uncertainties are in the constraints
       that every repair and sign-off read (``grade_change.tcl`` and the
       SDC). The list in the description was short.
     - hold at the fast corner in sign-off
   * - 22
     - A clock driver whose loads all lie in other zones is left with no load
       after the copies, and still loads its parent's net, and nothing checks
       slew, skew and insertion delay again after the copies.
     - moderate
     - A driver keeps the zone with the most loads when it stands above the
       columns and moves to it when no load is left in its own zone.
       ``repair_clock_nets`` buffers the copies' long wires, and the split
       runs again for those buffers. The trunk rule goes on every trunk net,
       new ones included, before global routing.
     - the clock slew, latency and trunk checks on the final layout
   * - 23
     - Scan chains stitched in x order mix register-port and core flops, and
       every hop from one clock's tree to the other's is short on hold.
     - none
     - None needed: the ``reg_clk`` flops form the tail of the last chain
       behind a lockup latch, and only the core flops are ordered by zone.
       The description left this out.
     - ``make check-scan`` and hold in ``shift`` at sign-off
   * - 24
     - Flops above the columns taken in x order make the chains run up and
       down the band between neighbours.
     - minor
     - None needed: above the columns each chain runs in bins of 20 um of x,
       up one bin and down the next. The description left this out.
     - ``make check-scan``
