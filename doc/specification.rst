Vertex shader specification
===========================

The vertex shader ``vshader`` sits between vertex fetch and primitive
assembly in the instrument-cluster graphics SoC. It takes vertex attributes
from a 128-bit stream on its west edge, runs a loaded vertex program on four
32-bit lanes (x, y, z and w) in s15.16 fixed point, and sends the results as
a 128-bit stream from its east edge. A register port on the north edge loads
the program and the constants. The block is one flat level on IHP SG13G2,
clocked at 133.3 MHz (7.5 ns).

This document is the specification of the block. The port and register
behaviour that a testbench checks is given in *Vertex shader interface*, and
the findings of the plan's review are listed in *Vertex shader design
review*.

Data flow
---------

A vertex is a group of up to 16 input attributes, each a vector of four
s15.16 components. The attribute stream writes whole batches of vertices into
one of two input buffers while the shader reads the other. The shader has two
vertex slots that issue on alternate cycles, so that two vertices are in
flight at once. Each slot runs the whole program on its vertex and writes up
to 8 output attributes into one of two output buffers. A streamer sends each
finished output buffer on the vertex stream, one attribute per beat, in input
order.

The transform workload (an 8-instruction program on 8 input attributes and
5 output attributes) retires one vertex every 8 cycles, which is 16.7 million vertices per second
at 133.3 MHz. Each slot issues every second cycle, so a slot takes 16 cycles
for the 8 instructions and the two slots together retire a vertex every 8
cycles.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - format
     - width
     - meaning
   * - s15.16
     - 32
     - two's complement, value = raw / 2\ :sup:`16`. Every temporary,
       input attribute and output attribute component.
   * - coefficient
     - 16
     - two's complement, value = raw / 2\ :sup:`F`, where F is set by the
       instruction's coefficient scale. Every constant component, and the
       multipliers' narrow operand.
   * - product
     - 48
     - two's complement, value = raw / 2\ :sup:`16+F`. Products, addends,
       accumulators and dot-product sums.

.. list-table:: Coefficient scale
   :header-rows: 1

   * - scale field
     - F (fraction bits)
     - coefficient range
   * - 0
     - 14
     - -2.0 to +2.0
   * - 1
     - 12
     - -8.0 to +8.0
   * - 2
     - 8
     - -128.0 to +128.0
   * - 3
     - 0
     - -32768 to +32767

Saturation always clamps to the most negative or most positive value of the
target width. Shifts of signed values are arithmetic.

Instruction set
---------------

Encoding
~~~~~~~~

Every instruction is 64 bits wide. The code memory holds 256 instructions,
and a program always starts at address 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:60
     - ``opcode``
     - operation, see the opcode table
   * - 59
     - ``end``
     - end of program, see Program flow
   * - 58:57
     - ``scale``
     - coefficient scale
   * - 56
     - ``dst_type``
     - 0 temporary, 1 output attribute
   * - 55:53
     - ``dst_index``
     - temporary 0 to TEMPS-1, or output attribute 0 to 7
   * - 52:49
     - ``mask``
     - write mask, bit 49 x, bit 50 y, bit 51 z, bit 52 w
   * - 48:47
     - ``a_type``
     - source A type
   * - 46:43
     - ``a_index``
     - source A index
   * - 42:35
     - ``a_swizzle``
     - source A swizzle
   * - 34
     - ``a_negate``
     - negate source A
   * - 33:32
     - ``b_type``
     - source B type
   * - 31:28
     - ``b_index``
     - source B index
   * - 27:20
     - ``b_swizzle``
     - source B swizzle
   * - 19
     - ``b_negate``
     - negate source B
   * - 18:17
     - ``c_type``
     - addend C type
   * - 16:13
     - ``c_index``
     - addend C index
   * - 12
     - ``c_negate``
     - negate addend C
   * - 11:4
     - ``const_index``
     - constant row, or the loop count of LOOP
   * - 3:0
     - reserved
     - written as 0, ignored

.. list-table:: Source types
   :header-rows: 1

   * - type
     - source
     - index
   * - 0
     - temporary of the slot's vertex
     - temporary number (0 to TEMPS-1)
   * - 1
     - input attribute of the slot's vertex
     - attribute number (0 to 15)
   * - 2
     - constant row ``const_index``
     - ignored
   * - 3
     - zero vector
     - ignored

A swizzle holds four 2-bit component selects. Bits 1:0 choose the source
component that feeds x, bits 3:2 feed y, bits 5:4 feed z and bits 7:6 feed w,
where 0 selects x, 1 y, 2 z and 3 w. The identity swizzle is 0xE4. Addend C
has no swizzle and feeds each component from the same component.

An instruction reads at most one input attribute and at most two temporaries.
Sources of type 1 must therefore all name the same attribute, and at most two
of A, B and C can be of type 0. The result of an instruction that breaks
either rule is undefined. The reference model rejects such a program.

Operand preparation
~~~~~~~~~~~~~~~~~~~

Each source is prepared in three steps, in this order.

1. Swizzle (A and B only).
2. Conversion to the port's format. Source A and addend C are s15.16. A
   constant component c on A or C becomes c shifted left by 16-F and
   sign-extended to 32 bits, which is exact. Source B is a coefficient. A
   temporary or input component v on B becomes v shifted right
   arithmetically by 16-F and saturated to 16 bits.
3. Negation, if its bit is set, saturated to the port's width, so that the
   most negative value becomes the most positive one.

Operations
~~~~~~~~~~

For each component i, P\ :sub:`i` = A\ :sub:`i` x B\ :sub:`i` is the exact
48-bit product, and the shifted values A\ :sub:`i`\ ·2\ :sup:`F` and
C\ :sub:`i`\ ·2\ :sup:`F` are 48-bit values in product units. ``sat48``
clamps to the signed 48-bit range. ``acc`` is the slot's 48-bit accumulator
of that component's lane.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - result S\ :sub:`i`
     - accumulator
   * - 0
     - NOP
     - none, nothing is written
     - unchanged
   * - 1
     - MOV
     - A\ :sub:`i`\ ·2\ :sup:`F`
     - acc := S
   * - 2
     - ADD
     - sat48(A\ :sub:`i`\ ·2\ :sup:`F` + C\ :sub:`i`\ ·2\ :sup:`F`)
     - acc := S
   * - 3
     - MUL
     - P\ :sub:`i`
     - acc := S
   * - 4
     - MAD
     - sat48(P\ :sub:`i` + C\ :sub:`i`\ ·2\ :sup:`F`)
     - acc := S
   * - 5
     - MAC
     - sat48(acc + P\ :sub:`i`)
     - acc := S
   * - 6
     - DP4
     - sat48(P\ :sub:`0` + P\ :sub:`1` + P\ :sub:`2` + P\ :sub:`3`), the
       same for every component
     - unchanged
   * - 7
     - DP3
     - sat48(P\ :sub:`0` + P\ :sub:`1` + P\ :sub:`2`), the same for every
       component
     - unchanged
   * - 8
     - RCP
     - scalar reciprocal of A\ :sub:`0`, see Scalar unit
     - unchanged
   * - 9
     - RSQ
     - scalar inverse square root of A\ :sub:`0`, see Scalar unit
     - unchanged
   * - 10
     - LOOP
     - none, see Program flow
     - unchanged
   * - 11
     - ENDLOOP
     - none, see Program flow
     - unchanged
   * - 12 to 15
     - reserved
     - executed as NOP
     - unchanged

The dot-product sums are formed exactly in 50 bits before they saturate, so
four products of full magnitude never wrap. Every accumulate add saturates
too.

Write-back turns S into s15.16. With H = 2\ :sup:`F-1` for F > 0 and H = 0
for F = 0, the written value is (S + H) shifted right arithmetically by F,
computed without overflow and saturated to 32 bits. This rounds halves
towards plus infinity. MOV therefore copies A exactly at every scale.

The result goes to the components whose mask bit is set, of temporary
``dst_index`` of the slot's vertex or of output attribute ``dst_index`` of
the vertex's output entry. A mask of 0 writes nothing, but MOV, ADD, MUL, MAD
and MAC still update the accumulators. Component i of a 128-bit vector lies
in bits 32i+31 to 32i.

The accumulators are cleared by reset and are not cleared between vertices.
Which slot runs a vertex depends on timing, so a program must set the
accumulator with MOV, ADD, MUL or MAD before its first MAC. Temporaries are
not cleared either, and a program must write a temporary before it reads it.
Output components that a program does not write hold whatever the output
entry held before, and are sent as they are.

Scalar unit
~~~~~~~~~~~

RCP and RSQ take x = A\ :sub:`0`, the x component of source A after swizzle,
conversion and negation, as a raw s15.16 value X. The result R is written to
the masked components of the destination temporary.

.. list-table::
   :header-rows: 1

   * - opcode
     - X
     - R
   * - RCP
     - X > 0
     - min(floor(2\ :sup:`32` / X), 2\ :sup:`31`-1)
   * - RCP
     - X < 0
     - -min(floor(2\ :sup:`32` / \|X\|), 2\ :sup:`31`-1)
   * - RCP
     - X = 0
     - 0x7FFF_FFFF
   * - RSQ
     - X ≠ 0
     - floor(sqrt(floor(2\ :sup:`48` / \|X\|))), the largest r with
       r\ :sup:`2`\ ·\|X\| ≤ 2\ :sup:`48`
   * - RSQ
     - X = 0
     - 0x7FFF_FFFF

The results are exact integers. RCP truncates towards zero, and RSQ works on
the magnitude of its input. RSQ of 1.0 (X = 0x10000) gives 1.0, and RSQ of
the smallest positive value (X = 1) gives 2\ :sup:`24` = 256.0.

The scalar unit is shared by both slots and computes one result at a time by
a radix-4 digit recurrence. It takes its operand in the operand stage (cycle
2 after issue), works for 18 cycles and writes the temporary in cycle 21,
which is a write-back cycle of the other slot. A scalar instruction can issue
18 cycles after the previous one at the earliest, in either slot. A scalar
instruction whose destination type is output attribute is rejected in decode
and does nothing, because the output SRAMs have one port.

Program flow
~~~~~~~~~~~~

Each slot has a program counter and two loop levels, each with an 8-bit
counter and a start address.

* LOOP opens the next loop level. It loads that level's counter with
  ``const_index`` and its start address with the address of the next
  instruction. The body then runs ``const_index`` + 1 times, from 1 to 256.
* ENDLOOP closes the innermost open level. If its counter is not zero, the
  counter is decremented and the program continues at the start address.
  Otherwise the level is closed and the program continues after ENDLOOP.
* A LOOP inside two open levels, or an ENDLOOP with no open level, is
  undefined.

The ``end`` bit marks the last instruction of the program. When an
instruction with the end bit issues, and it is not an ENDLOOP that jumps
back, the slot's vertex is retired and the slot fetches address 0 in that
cycle for its next vertex. No issue cycle is spent on the end itself.
Retiring closes the slot's loop levels. A program without an end bit runs
past address 255 into address 0, which is undefined.

RCP or RSQ can carry the end bit. Its result is then written after the
vertex has retired, into the temporary of the slot's next vertex. The
pending-result rules of the Interlock section still hold there, so the next
vertex neither reads nor writes that temporary before the result lands.

Pipeline
--------

Slot 0 issues on even cycles and slot 1 on odd cycles. The cycle numbers
below count from the issue of one instruction.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - -2
     - fetch
     - next program counter to the code SRAM
   * - -1
     - instruction
     - code SRAM read into the slot's instruction register
   * - 0
     - issue
     - decode, interlock, addresses to the input and constant SRAMs
   * - 1
     - read
     - input and constant SRAM reads, temporaries read on two ports
   * - 2
     - operand
     - source select, swizzle, conversion, negation
   * - 3
     - multiply 1
     - radix-4 Booth partial products, carry-save compression
   * - 4
     - multiply 2
     - final compression and the 48-bit product
   * - 5
     - accumulate
     - saturating add or the cross-lane adder tree
   * - 6
     - write-back
     - shift, round, saturate, mask, and write to the temporaries or the
       output buffer

There is no bypass. A result is written at the end of cycle 6 and read by a
dependent instruction in cycle 7, so a dependent instruction of the same
vertex can issue 6 cycles after its producer at the earliest. Every operand
that enters a multiplier comes from a flop.

Interlock
~~~~~~~~~

An instruction stalls its slot for one turn (2 cycles), and is tried again on
the next turn, when any of these holds:

* it reads a temporary that an instruction of the same slot issued 2 or 4
  cycles earlier writes (a nonzero mask and a temporary destination);
* it is RCP or RSQ, and a scalar instruction of either slot issued less than
  18 cycles earlier;
* it reads or writes the temporary that a pending scalar result of the same
  slot will write, until that result has been written;
* it has the end bit, and its slot has a scalar result pending;
* the register port takes the constant SRAM in the next cycle.

A pending scalar result is one whose RCP or RSQ has issued and whose write in
cycle 21 has not yet happened. The third rule keeps program order when a
later instruction overwrites the scalar's destination, and the fourth keeps a
late scalar result out of the next vertex's temporaries. The other slot keeps
issuing while one slot stalls.

Accumulators
~~~~~~~~~~~~

Each lane keeps one 48-bit accumulator for each slot, selected by the slot
bit that travels with the instruction. MAC reads the accumulator in cycle 5
and writes it at the end of cycle 5, so a MAC that issues 2 cycles after the
previous instruction of its slot sees that instruction's result.

Buffers
-------

Input buffers
~~~~~~~~~~~~~

There are two input buffers, A and B. Each holds 16 vertices of 16
attributes, with x and y in a ``lo`` SRAM and z and w in a ``hi`` SRAM.
Attribute a of vertex entry v lies at row 16v + a.

The writer fills one buffer at a time, in stream order. A vertex is
``IN_COUNT`` beats, attribute 0 first. The writer closes the batch after 16
vertices, or on the beat that carries ``attr_last``, and hands it to the
shader whole, in the cycle in which it presents that last beat to the SRAM.
The first read of the batch reaches the SRAM one cycle later at the earliest.
The writer then moves on to the other buffer, and waits if the shader still
owns it. ``attr_last`` must be on the last beat of a vertex. If it comes
earlier, the vertex is closed there and its missing attributes hold old data.

The shader returns a batch to the writer in the cycle after the last of its
vertices has issued its end bit. Because the two slots finish out of order, the
buffer keeps a count of the vertices that have ended, and returns the batch
only when the count equals the batch size. The writer never writes a buffer
that the shader owns, so a buffer is never written and read in one cycle.

The writer has a two-entry skid buffer, so ``attr_ready`` comes from a flop
and no beat is lost when it falls.

Output buffers
~~~~~~~~~~~~~~

There are two output buffers, A and B, each with 8 vertex entries of 8
attributes, with x and y in a ``lo`` SRAM and z and w in a ``hi`` SRAM.
Attribute a of entry e lies at row 8e + a.

Output entries are allocated in input order, when a slot takes a vertex. The
shader closes an output buffer after 8 vertices, or after the last vertex of
an input batch, and then allocates from the other buffer. A closed buffer
passes to the streamer when every vertex in it has completed the write-back
of its last instruction. The buffer counts completed vertices for this,
because the two slots finish out of order.

The streamer sends the buffer's entries in order, each as ``OUT_COUNT``
beats, attribute 0 first. If the buffer holds the last vertex of a draw, its
last beat carries ``vtx_last``. The buffer then returns to the shader. The
vertex stream therefore leaves in input order, whatever the slots' stalls.

Vertex allocation
~~~~~~~~~~~~~~~~~

A slot takes the next vertex in input order when it issues an end bit, or on
its turn while it is idle. It needs the vertex's input batch to have been
handed over and a free entry in the current output buffer. Otherwise it stays
idle and tries again on each of its turns. It starts its program at address
0, which it fetched when it retired its previous vertex.

Throughput
~~~~~~~~~~

The workload has ``IN_COUNT`` 8 and ``OUT_COUNT`` 5. Its program is four DP4
into x, y, z and w of output 0 with constant rows 0 to 3, and four MOVs of
inputs 1 to 4 to outputs 1 to 4. ``attr_valid`` and ``vtx_ready`` are held
high. The writer needs 128 cycles for a batch of 16 vertices, and the shader
also needs 128 cycles. The two buffers hide each other's work only if no
cycle is lost at a handoff. The workload run measures the figure
``vertex_cycles``: the cycles from the last beat of vertex 31 to the last
beat of vertex 287, divided by 256. It must be 8.00 at most.

The figure holds for an 8-instruction program on 8 inputs with
``OUT_COUNT`` up to 7 in which no instruction stalls (Interlock). At
``OUT_COUNT`` 8 the vertex stream has to carry a beat in every cycle. An
output buffer is held by the shader from its first vertex's start to its last
write-back and then by the streamer for 64 cycles, so the two output buffers
can't hide each other's work. Such a program that writes outputs 0 to 7 then
gives 8.50, and the vertex stream idles 8 cycles in every 16 vertices.

Register port
-------------

The register port loads the code and the constants and gives access to the
control registers. Its host side runs on ``reg_clk`` (50 MHz), asynchronous
to ``clk``, and the control registers are in the core domain. The
addresses, registers and handshake are given in *Vertex shader interface*.

The request and acknowledge levels cross the clock boundary through 2-flop
synchronizers, and the held address, write data and read data cross as
qualified buses. The holding registers have no reset and load only when a
request is taken, so a reset of one domain never changes a bus that the other
domain may be sampling. The internal handshake is four-phase and completes on
its own, independently of the host's ``reg_req``.

A constant access takes one cycle of the constant SRAM, in which neither
slot reads it. The sequencer issues no instruction in the cycle before, so
the slot whose turn it was loses that turn. A 64-bit constant row is written
as two 32-bit halves, so a running program can read a row with one half
changed. Code is read and written only while the shader is drained. A code
access at any other time does nothing and sets the sticky error bit, because
a write could be fetched half old and half new, and any access would take a
fetch cycle from a running slot.

Hold and drain
~~~~~~~~~~~~~~

The ``HOLD`` bit stops the shader between draws. When it is set, the writer
accepts beats up to and including the next beat with ``attr_last``, and then
holds ``attr_ready`` low. If no draw is open (no beat has been accepted since
the last ``attr_last`` or the last reset), it stops at once. The shader finishes every accepted vertex and the streamer sends
every result. ``DRAINED`` is then set. Code, ``IN_COUNT`` and ``OUT_COUNT``
can be written only while ``DRAINED`` is set, so a program change never
meets a vertex that is still in the block. ``HOLD`` is set by reset, so the
host loads the program and the constants before it releases the shader.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``clk``
     - port, shared with vertex fetch (the DDR2-533 controller's half-rate
       clock)
     - 7.5 ns
     - 40 ns
   * - ``reg_clk``
     - port, asynchronous to ``clk``
     - 20 ns
     - 40 ns, same edges as ``clk``

Setup uncertainty is 225 ps on ``clk`` and 600 ps on ``reg_clk``, and hold
uncertainty is 50 ps on both. The core insertion delay must stay within
3.0 ns and its skew within 0.6 ns, so that the block balances with vertex
fetch and primitive assembly.

Resets
~~~~~~

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are active low and asynchronous to their clocks. Each enters its domain
through a ``reset_sync`` of two flops that synchronizes both its assertion
and its release. The synchronizer's output changes on a clock edge of the
domain, and the flops that it clears change a clear-to-output delay later.
These changes are timed from that edge through the clear pins to every SRAM
pin, clock-gate enable, flop and output port, like any other path. Where
those paths meet setup and hold, an SRAM never sees an address or an enable
change inside its setup and hold window, and an access that was launched
before the reset completes normally. At the slow corner the current layout
misses setup on some of them, SRAM pins and output ports among them (README,
Status). The clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - takes effect
     - ends
   * - ``rst_n``
     - 4 ``clk`` cycles
     - at the second ``clk`` rising edge after it falls
     - at the second ``clk`` rising edge after it rises
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - at the second ``reg_clk`` rising edge after it falls
     - at the second ``reg_clk`` rising edge after it rises

Two cycles synchronize the assertion and one clears the domain, and the
fourth covers the synchronizer's uncertain first stage. The handshake across
the clock boundary needs no longer reset, because each domain clears only
its own side.

The control registers are in the core domain, so ``rst_n`` resets them and
``reg_rst_n`` leaves them unchanged. A core reset alone clears the slots, the
buffers, both streams and the control registers, and sets ``HOLD``. It keeps the contents of the code and
constant SRAMs. While the core is in reset, ``attr_ready`` and ``vtx_valid``
are low, and no register access completes. A register request that the
core had not yet carried out is carried out after the core leaves reset. One
that it had carried out is not repeated, and its acknowledge can reach
``reg_ack`` after the reset. ``reg_ack`` changes only on ``reg_clk`` edges.

A register reset alone clears the register domain and holds ``reg_ack`` low.
A request that the core has already taken completes once in the core and is
not acknowledged. The register domain takes no new request until the core's
acknowledge of the old one has fallen. The core's streams are not affected.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - resets
     - clocks
   * - ``func``
     - 0
     - 0
     - as applied
     - ``clk`` 7.5 ns, ``reg_clk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - held inactive
     - both pins at 25 MHz, same edges

``test_mode`` bypasses both reset synchronizers. The clock gates
(``sg13g2_slgcp_1``) take ``scan_en`` on their test enable, so every flop
shifts. The SRAMs are not in the scan chains.

Scan
----

Eight scan chains of about 640 flops each are stitched after global
placement by location and balanced to within one flop. The ``reg_clk`` flops
form the tail of one chain, behind a lockup latch (``sg13g2_dllrq_1``). No
chain ends on a synchronizer's first stage. ``scan_in[k]`` and
``scan_out[k]`` are the ends of chain k. In the RTL, the scan outputs are
tied low.

Size and margins
----------------

``TEMPS`` is 4. The plan set it within 4 to 8 to come nearest 32,000 placed
instances after the first placement, and every setting lies above that
count. The planned size is therefore corrected here to about 56,000 placed
instances, within the ceiling of 64,000 that the limits give. The run record
*First placement of the full design* gives the counts.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - logic cells after synthesis, mapping buffers aside
     - 42,856, of which 5,137 flops
     - synthesis with Han-Carlson adders
   * - cell area after synthesis
     - 617,549 um2
     - the same run
   * - SRAM area
     - 761,040 um2
     - 6 x 93,181 um2 and 4 x 50,490 um2
   * - core, 3:2 at 52% starting utilization
     - 1,995.84 x 1,330.56 um
     - (617,549 + 761,040) / 0.52, on the row and track grid
   * - placed instances
     - about 55,800
     - placement of the same netlist

The core is fixed from the synthesis area at RTL freeze by
``scripts/derive_core_size.tcl``, and the floorplan check fails when a later
synthesis moves the starting utilization by more than 1.5 points.

The clock budget at the slow corner, with the 1.1025 late derate, is 7.5 ns
less 225 ps of setup uncertainty. The margins that follow from it are these.

* An SRAM read takes 5.7 to 6.0 ns from the clock to its outputs with
  derates. With about 0.1 ns of setup, 0.9 to 1.2 ns is left for the wire
  to the capture flop and a 2:1 select, so the capture flops sit in the
  channel at the SRAM's pins and nothing else lies on that path.
* An attribute input arrives 3.4 ns after the clock, which leaves 3.9 ns for
  the wire from the west pins to the skid buffer's flops above the input
  SRAMs.
* A vertex output must be at the pin 3.75 ns before the next edge into
  40 fF, which leaves 3.5 ns from the output flop's clock pin.
* The register port has 8 ns of its 20 ns period outside the block on each
  side, so its paths have about 11 ns inside.
* A clock insertion delay of at most 3.0 ns and a skew of at most 0.6 ns
  keep the port budgets aligned with vertex fetch and primitive assembly.

Memories
--------

All ten memories are the kit's single-port SRAMs behind a wrapper, which ties
``A_DLY`` to 1 and the BIST enable, clock and strobes to 0, and connects the
other BIST inputs to the nets of their functional twins.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_code_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 instructions
   * - ``u_const_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 rows of four coefficients, x in bits 15:0 up to w in 63:48
   * - ``u_in_ram_a_lo``, ``u_in_ram_a_hi``, ``u_in_ram_b_lo``,
       ``u_in_ram_b_hi``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - input buffers A and B, x and y in ``lo``, z and w in ``hi``
   * - ``u_out_ram_a_lo``, ``u_out_ram_a_hi``, ``u_out_ram_b_lo``,
       ``u_out_ram_b_hi``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - output buffers A and B, x and y in ``lo``, z and w in ``hi``

The SRAMs' clock-to-output time is 5.15 to 5.46 ns at the slow corner and
5.7 to 6.0 ns with on-chip variation and aging. Every read therefore lands in
a flop beside the SRAM's pins, with at most a 2:1 select in front of it, and
a read costs two cycles. The write masks carry the per-component write masks
and the 32-bit halves of register writes.
