Vertex shader interface
=======================

This document gives what you see at the ports and registers of ``vshader``,
fully enough to drive the block and to check it. The behaviour behind the
ports is given in *Vertex shader specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk``
     - input
     - 1
     -
     - core clock, 133.3 MHz
   * - ``rst_n``
     - input
     - 1
     - asynchronous
     - core reset, active low
   * - ``reg_clk``
     - input
     - 1
     -
     - register port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - input
     - 1
     - asynchronous
     - register port reset, active low
   * - ``attr_valid``
     - input
     - 1
     - ``clk``
     - attribute beat valid
   * - ``attr_ready``
     - output
     - 1
     - ``clk``
     - attribute beat accepted
   * - ``attr_data``
     - input
     - 128
     - ``clk``
     - one attribute, x in bits 31:0 up to w in bits 127:96
   * - ``attr_last``
     - input
     - 1
     - ``clk``
     - last beat of a draw
   * - ``vtx_valid``
     - output
     - 1
     - ``clk``
     - vertex beat valid
   * - ``vtx_ready``
     - input
     - 1
     - ``clk``
     - vertex beat accepted
   * - ``vtx_data``
     - output
     - 128
     - ``clk``
     - one output attribute, x in bits 31:0 up to w in bits 127:96
   * - ``vtx_last``
     - output
     - 1
     - ``clk``
     - last beat of a draw
   * - ``reg_req``
     - input
     - 1
     - ``reg_clk``
     - register request
   * - ``reg_we``
     - input
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - input
     - 12
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - input
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - output
     - 1
     - ``reg_clk``
     - register acknowledge
   * - ``reg_rdata``
     - output
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - input
     - 1
     - static
     - 1 in scan shift, else 0
   * - ``scan_en``
     - input
     - 1
     - ``clk``
     - scan shift enable, 1 in scan shift, else 0
   * - ``scan_in``
     - input
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - output
     - 8
     - ``clk``
     - scan chain outputs, low in the RTL

Every output comes from a flop. ``attr_ready``, ``vtx_valid``, ``vtx_data``
and ``vtx_last`` change only after ``clk`` edges, and ``reg_ack`` and
``reg_rdata`` only after ``reg_clk`` edges. When a reset asserts, the reset
synchronizer's clock edge clears the output flops through their clear pins,
and that change is timed from the edge against the same output delay as any
other. At the slow corner the current layout misses that output delay on
``vtx_data`` and ``vtx_last`` bits when a core reset asserts (README,
Status).

Streams
-------

Both streams transfer a beat on a rising ``clk`` edge at which valid and
ready are both high. A beat is one attribute of one vertex. Once
``vtx_valid`` is high, it stays high and ``vtx_data`` and ``vtx_last`` stay
unchanged until the beat is taken, unless the core is reset. The block
accepts ``attr_valid`` without a condition on ``attr_ready``, and
``attr_ready`` can be high while ``attr_valid`` is low.

An input vertex is ``IN_COUNT`` beats, attribute 0 first. A draw is a
sequence of vertices whose last beat carries ``attr_last``. ``attr_last`` is
legal only on the last beat of a vertex. Each input vertex gives one output
vertex of ``OUT_COUNT`` beats, attribute 0 first, in the same order as the
input. The last beat of the output vertex that belongs to the last input
vertex of a draw carries ``vtx_last``.

``attr_ready`` is low while the core is in reset, while ``HOLD`` stops the
writer, and when both input buffers are full. With ``vtx_ready`` held high,
the workload of the specification's section Throughput (``IN_COUNT`` 8,
``OUT_COUNT`` 5) keeps one vertex every 8 cycles at most.

Register port
-------------

Handshake
~~~~~~~~~

The register port uses a four-phase handshake on ``reg_clk``.

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and
   hold all four stable until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack`` on a ``reg_clk``
   edge. ``reg_rdata`` holds the read data while ``reg_ack`` is high, and 0
   after a write.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack`` on the first ``reg_clk`` edge at which it
   samples ``reg_req`` low.

You raise ``reg_req`` for the next access only after ``reg_ack`` has fallen.
The block takes a request on the first ``reg_clk`` edge at which it sees
``reg_req``. The core sees it within 2 ``clk`` cycles and needs 2 more for a
register and 5 for a code or constant word. A constant access never waits for
the constant SRAM, because the sequencer gives up its turn. The acknowledge
reaches ``reg_ack`` on the third ``reg_clk`` edge after the core raises it.
At the rated clocks, 7 ``clk`` cycles fit in 3 ``reg_clk`` cycles, so
``reg_ack`` rises at most 6 ``reg_clk`` cycles after you raise ``reg_req``.
The first access after a core reset can take up to 8, because the core waits
7 ``clk`` cycles after the reset before it takes a request. The block can
take a request a few cycles after ``reg_ack`` falls, and holds a new request
pending until then. ``reg_clk`` can stop between accesses, once ``reg_ack``
has fallen.

Address map
~~~~~~~~~~~

Addresses are word addresses of 32 bits.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000 to 0x1FF
     - code
     - read and write while drained
     - kept
     - instruction k, bits 31:0 at 2k and bits 63:32 at 2k+1
   * - 0x200 to 0x3FF
     - constants
     - read and write
     - kept
     - row k, bits 31:0 (x in 15:0, y in 31:16) at 0x200+2k, and bits 63:32
       (z in 15:0, w in 31:16) at 0x200+2k+1
   * - 0x400
     - ``CTRL``
     - read and write
     - 0x1
     - bit 0 ``HOLD``
   * - 0x401
     - ``STATUS``
     - read only
     - 0x1
     - bit 0 ``DRAINED``, bit 1 copy of the sticky ``ERROR`` bit
   * - 0x402
     - ``ERROR``
     - read, write 1 to clear
     - 0x0
     - bit 0 sticky access error
   * - 0x403
     - ``IN_COUNT``
     - read and write while drained
     - 0x1
     - bits 4:0, attributes per input vertex, 1 to 16
   * - 0x404
     - ``OUT_COUNT``
     - read and write while drained
     - 0x1
     - bits 3:0, attributes per output vertex, 1 to 8
   * - any other
     -
     - none
     -
     - reads 0, writes are ignored

Bits that the table does not name read 0 and ignore writes. The SRAM
contents are not cleared by any reset and are undefined after power-up.

The sticky error bit is set, and the access does nothing else, by

* a code read or write while ``DRAINED`` is clear (a read returns 0),
* a write of ``IN_COUNT`` or ``OUT_COUNT`` while ``DRAINED`` is clear,
* a write of ``IN_COUNT`` whose 32-bit value is outside 1 to 16, or of
  ``OUT_COUNT`` outside 1 to 8.

A write to ``STATUS`` or to an unmapped address is ignored without an error.

Hold and drain
~~~~~~~~~~~~~~

``HOLD`` is 1 after reset, so ``attr_ready`` stays low until you clear it.
To change the program or the counts, set ``HOLD``, finish the open draw with
``attr_last``, and poll ``STATUS`` until ``DRAINED`` is 1. ``DRAINED`` is 1
when ``HOLD`` is 1, the writer has stopped, every accepted vertex has left on
the vertex stream and ``vtx_valid`` is low. It goes to 0 in the cycle in
which ``HOLD`` is cleared.

When ``HOLD`` is set while a draw is open, the writer accepts beats up to and
including the beat with ``attr_last``, and then holds ``attr_ready`` low.
When no draw is open, ``attr_ready`` falls within 3 ``clk`` cycles. The
shader and the streamer keep working until everything accepted has left.
``DRAINED`` never comes if the open draw never ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - constant access and instruction reads of the constant SRAM
     - The access takes one constant SRAM cycle, and the slot whose turn
       falls before it loses that turn. Results don't change. A running
       program can read a row of which one 32-bit half is already written.
   * - code access while vertices run
     - The access does nothing and sets the sticky error bit. Results don't
       change.
   * - code access while drained
     - The access is carried out.
   * - ``HOLD`` written in the middle of a batch
     - The open draw is completed, including every beat up to
       ``attr_last``, and then the writer stops.
   * - ``IN_COUNT`` or ``OUT_COUNT`` written while not drained
     - The write does nothing and sets the sticky error bit.
   * - writer and shader on one input buffer
     - Never in one cycle. The shader reads only batches that were handed
       over whole, and the writer writes only a buffer that the shader has
       returned after the last of its vertices ended.
   * - write-back and streamer on one output buffer
     - Never in one cycle. The streamer reads a buffer only after every
       vertex in it has completed its write-back.
   * - scalar unit and the two slots
     - A scalar result is written in the other slot's write-back cycle, to
       its own slot's temporaries. A later instruction of its slot that reads
       or writes that temporary, or ends the vertex, waits for it.
   * - two scalar instructions
     - The second waits until 18 cycles after the first issued, in either
       slot.
   * - ``rst_n`` during a register access
     - ``reg_ack`` changes only on ``reg_clk`` edges, and every request is
       acknowledged once. A request that the core had not yet carried out
       when the reset took effect is carried out after the core leaves
       reset. A request that the core had carried out, but whose
       acknowledge had not yet reached ``reg_ack``, is not repeated. Its
       acknowledge comes after the reset, a read returns the value from
       before the reset, and a write to a control register is replaced by
       the register's reset value, while a code or constant write stays.
       Which of the two happens depends on where in the transfer the reset
       falls.
   * - ``reg_rst_n`` during a register access
     - ``reg_ack`` is low during the reset. A request that the core had
       taken completes once and is not acknowledged. A request that the core
       had not taken is dropped. After the reset, the block takes a new
       request once the core has finished the old one.
   * - ``rst_n`` during stream traffic
     - From the cycle in which the reset takes effect, ``attr_ready`` and
       ``vtx_valid`` are low. Every vertex in the block is lost, including a
       beat that ``vtx_valid`` offered and that was not taken. After the
       reset ``HOLD`` is 1.
   * - ``reg_rst_n`` during stream traffic
     - The streams are not affected.
   * - an access in the first cycle after a reset ends
     - A register request raised in the first ``reg_clk`` cycle after
       ``reg_rst_n`` rises is taken once the register domain has left reset.
       A register request raised in the first ``clk`` cycle after ``rst_n``
       rises completes normally. The attribute stream stays stopped until
       ``HOLD`` is cleared.

Resets
------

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

Both clocks must run during a reset. The two resets can be applied alone or
together, in any order and at any time.

Scan
----

In scan shift, ``test_mode`` and ``scan_en`` are 1, both resets are held
high, and both clock pins are driven with the same 25 MHz clock. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``, and its length is given in the
scan report of the release.
