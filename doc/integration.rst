Vertex shader integration notes
===============================

``vshader`` is the programmable vertex shader of the instrument-cluster
graphics SoC. It sits between vertex fetch and primitive assembly, takes
vertex attributes on a 128-bit stream, and sends the transformed vertices on
a second 128-bit stream. A 50 MHz register port loads its program and
constants. The block is one flat level on IHP SG13G2 with ten SRAMs, and it
is handed to the chip as a hard block with its GDS, an abstract, timing
models, a scan netlist, parasitics and stand-alone constraints. What the
ports do is specified in *Vertex shader interface*, and the block itself in
*Vertex shader specification*.

The block is not signed off. Sign-off ends open on setup inside the block
and on data and clock slew, and the project's trunk report still finds clock
trunks off the trunk rule (see Status below). The layout will change,
because a new placement is being made. The pins keep their edges and the
spans between the SRAMs that the floorplan gives them, but their positions,
the clock arrivals and the timing figures will move. After that change the
hand-off files are built again, and ``make pin-table`` writes the pin table
again from the new database.

Unless a table says otherwise, the figures in this guide come from the whole
sign-off run of the second version of the timing ECO, which is described in
the run record *Timing ECO*, section *Repair on the new global routes*, and
from the project's own checks on the same final layout.

Pins
----

The attribute stream enters on the west edge, where vertex fetch should lie,
and the vertex stream leaves on the east edge toward primitive assembly. The
register port, both clocks, both resets and the test and scan pins are on
the north edge, between the code and constant SRAMs, with the two clocks in
the middle 20 um of that span. The south edge has no pins. The figures of
this guide are for the block placed in R0.

The pin placer orders the bits of a bus to shorten the block's wires, not by
index. You must therefore connect every bit by name from the abstract, and
expect the order to change with the layout. The table below is written from
the final database by ``make pin-table`` (``scripts/pin_table.tcl``). Set
``PIN_DB`` to write it from another database.

.. include:: pins.rst

Clocks
------

``clk`` is the core clock at 133.3 MHz, which the block shares with vertex
fetch as the half-rate clock of the DDR2-533 controller. ``reg_clk`` is the
register port clock at 50 MHz, asynchronous to ``clk``. Each clock pin
drives one ``sg13g2_buf_16`` at the root of the block's tree, and the grade
change limits the transition at the clock pins inside the block to 0.5 ns.

The port budgets count from the mean clock arrival at the block's registers,
midway between the early and the late arrival of each register. You balance
the block as one sink of your tree whose insertion delay is that mean, so
that the registers of vertex fetch and primitive assembly that exchange data
with the block see ``clk`` at the same time as the block's own registers.
The first table below gives the mean at each corner in the functional mode.
Scan shift uses the same tree and derates, and was not measured. Every register on a port path lies
within the given spread of the mean. The second table gives the earliest and
the latest late arrival, with the corner's derates, over every register and
SRAM clock pin of ``clk``.

The specification caps the core insertion delay at 3.0 ns and its skew at
0.6 ns at the slow corner, so that the block balances with its neighbours.
The project's own check (``make check-clock-latency``) holds the tree to
these caps at the slow corner. Both tables are written from the final
database and the parasitics that sign-off extracted at each corner by ``make
clock-table`` (``scripts/clock_arrival.tcl``), after ``make signoff``.

.. include:: clock_arrival.rst

Port budgets
------------

A port budget is the delay outside the block, counted from the mean
clock arrival at the block's registers. An input budget is the time from
that clock edge until the input is stable at the pin, and an output budget
is the time that the chip needs from the pin to the capturing register,
setup included. The minimum of 0 on all ports means that the block's hold
checks assume an input that changes no earlier than that edge, and that the
block's outputs do not change before it. The functional constraints are in
``constraints/vshader_func.sdc``.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - clock
     - input, max
     - output, max
     - load
   * - ``attr_valid``, ``attr_last``, ``attr_data``, ``attr_ready``
     - ``clk``
     - 3.4 ns
     - 3.4 ns
     - 20 fF
   * - ``vtx_valid``, ``vtx_last``, ``vtx_data``, ``vtx_ready``
     - ``clk``
     - 3.75 ns
     - 3.75 ns
     - 40 fF
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 8.0 ns
     - 8.0 ns
     - 20 fF
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``clk``
     - 1.875 ns
     - 1.875 ns
     - 20 fF
   * - ``rst_n``, ``reg_rst_n``
     - none
     - 7.5 ns into the reset synchronizer, no hold check
     -
     -

The budgets assume an ``sg13g2_buf_4`` driving each input, the clock pins
included, and the load applies to the outputs of a row. Setup uncertainty is
225 ps on ``clk`` and 600 ps on ``reg_clk``, and hold uncertainty is 50 ps
on both. In the functional mode sign-off holds ``test_mode`` and ``scan_en``
at 0, so you must tie or drive both low outside test.

In scan shift (``constraints/vshader_shift.sdc``) both clocks are 40 ns with
the same edges, each data port has 10 ns outside the block on either side,
and ``test_mode``, ``scan_en`` and both resets are held by case analysis.

All port paths met their budgets in both modes at every corner. The table
gives the worst slack of each group in the functional mode.

.. list-table:: Worst port slack, functional mode
   :header-rows: 1

   * - ports
     - setup, slow
     - hold, fast
   * - attribute stream inputs
     - 0.484 ns
     - 0.089 ns
   * - ``attr_ready``
     - 2.230 ns
     - 0.463 ns
   * - ``vtx_ready``
     - 0.263 ns
     - 0.224 ns
   * - vertex stream outputs
     - 1.687 ns
     - 0.271 ns
   * - register port inputs
     - 8.523 ns
     - 0.108 ns
   * - register port outputs
     - 9.882 ns
     - 0.253 ns
   * - scan and test inputs
     - 3.219 ns
     - 0.231 ns
   * - ``scan_out``
     - 3.276 ns
     - 0.396 ns
   * - resets, against the 7.5 ns bound
     - 6.684 ns
     -

The timing models of the hand-off hold the port paths only, so the setup
miss inside the block (see Status) does not show when you time the chip with
them. Each model comes with an early model (``_early.lib``) whose
clock-to-output arcs hold the earliest paths: read it for early analysis
(``read_liberty -min``), since the model's own output arcs hold the latest
paths. The arcs of both are fitted to the netlist's port paths at the
hand-off constraints' drivers (``sg13g2_buf_4``) and loads, with the
derates. The input constraints do not depend on the input transition: with
a ``sg13g2_buf_1`` on every input they were up to 0.29 ns optimistic for
setup at slow (record *Timing model*, run clean12). Drive the ports as strongly as the
hand-off constraints assume, or time the ports and the block as a whole with
the netlist and the parasitics.

Resets
------

Both resets are active low and asynchronous. Each enters its domain through
a two-flop synchronizer that synchronizes both its assertion and its
release, so the chip can assert and release them at any time without a
timing relation to the clocks. Both clocks must run during a reset. The two
resets can be applied alone or together, in any order.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - takes effect
     - applied alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - at the second rising ``clk`` edge after it falls, and ends at the
       second rising edge after it rises
     - Clears the slots, the buffers, both streams and the control
       registers, and sets ``HOLD``. The code and constant SRAMs keep their
       contents. ``attr_ready`` and ``vtx_valid`` are low, and every vertex
       in the block is lost. A register request that the core had not yet
       carried out is carried out after the reset.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - at the second rising ``reg_clk`` edge after it falls, and ends at the
       second rising edge after it rises
     - Clears the register domain and holds ``reg_ack`` low. A request that
       the core has already taken completes once and is not acknowledged.
       The streams are not affected.

After ``rst_n`` the attribute stream stays stopped, because ``HOLD`` is set.
You load the program and the constants through the register port and then
clear ``HOLD``. *Vertex shader interface*, section *Where requests meet*,
gives the outcome of a reset in each phase of a register access.

Test and scan
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - resets
     - clocks
   * - functional
     - 0
     - 0
     - as applied
     - ``clk`` 133.3 MHz, ``reg_clk`` 50 MHz
   * - scan shift
     - 1
     - 1
     - held high
     - both pins at 25 MHz from one source, with the same edges

``test_mode`` bypasses both reset synchronizers, and ``scan_en`` selects the
scan input of every flop and opens the clock gates. All flops are scan
flops in eight chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. The project's scan shift simulation (``make check-scan``)
on the final netlist measures 643 flops in chain 0 and 642 in each of the
others. The tail of chain 7 is the 83 flops of the ``reg_clk`` domain,
behind a lockup latch (``scan_lockup_latch``, an ``sg13g2_dllrq_1`` with its
reset tied inactive) that passes the last ``clk`` flop's bit while ``clk``
is low. The SRAMs are not in the chains. In the RTL the scan outputs are
tied low, so an RTL simulation of the chip sees 0 on them.

Note that the shift constraints time the two clock pins with the same edges.
You must drive both from one tester clock with as little skew between the
pins as your tree allows, because the margin for that skew has not been
measured. The constraints cover the functional mode and scan shift only. A
capture cycle with ``scan_en`` low and ``test_mode`` high is not constrained
or checked.

SRAMs
-----

The ten SRAMs are the kit's single-port macros with a built-in BIST port.
The wrappers hold that port in its functional setting, so no BIST pin
reaches the block's pins.

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - connection
   * - ``A_DLY``
     - tied to 1
   * - ``A_BIST_EN``, ``A_BIST_CLK``
     - tied to 0
   * - ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - tied to 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - the nets of ``A_ADDR``, ``A_DIN`` and ``A_BM``

The code and constant SRAMs can be written and read back through the
register port, the code SRAM only while the block is drained. The buffer
SRAMs are reached only through the two streams. LVS and DRC treat the SRAMs
as the kit's black boxes, so their insides are not checked.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, without power gating. Its
supply pins are the TopMetal1 straps listed with the pin table, which run
across the block from south to north. The SRAMs' array supply is joined to
``VDD`` inside the block. The block has no ring and no other supply pins.

The chip feeds the straps from its TopMetal2 grid, which must run one
``VDD`` and one ``VSS`` strap every 150 um from west to east, with TopVia2
at each crossing with a strap of the same net. The ``VDD`` straps are
centred 37.5 um above the die's lower edge and the ``VSS`` straps 112.5 um
above it, each at a pitch of 150 um. The IR-drop figures assume exactly
these crossings as ideal supplies, 243 for each net. They are listed in
``signoff/power_sources.toml``, which ``scripts/power_sources.tcl`` writes
from the floorplan's grid (``make power-sources``), and ``make signoff``
fails if the committed list differs from the grid. Because the block's
straps run from south to north, the block must not be turned by 90 degrees,
or the chip's straps would run beside them without a crossing.

.. list-table:: Static IR drop, transform workload
   :header-rows: 1

   * - rail
     - drop
     - limit
   * - ``VDD``
     - 0.22% (2.6 mV)
     - 2%
   * - ``VSS``
     - 0.26% (3.2 mV)
     - 2%

The block draws 59.4 mW in the transform workload, 32.4 mW of it in the
clock tree. The figures above are the drop inside the block, from ideal
supplies at the crossings. The drop of the chip's grid up to the crossings
adds to them, and the sum must stay within 2% on each rail.

The chip's TopMetal2, power straps and rings included, must keep
the kit's rule TM2.bR: 5 um between two TopMetal2 lines where one is wider
than 5 um and they run side by side for over 50 um. The block draws no
TopMetal2 (``make check-tm2`` on the final GDS finds no shape), so the rule
is met or missed by the chip's own shapes alone. You can run the same check
on the chip's GDS with ``make check-tm2 GDS=`` and the file's path.

Routing over the block
----------------------

The chip may route over the block on TopMetal2 only. The abstract obstructs
Metal1 to TopMetal1 over the whole outline, cut back only around the pins.
The block's signals use Metal2 to Metal5 and its grid uses Metal5 and
TopMetal1. TopMetal1 is empty between the supply straps in the GDS, but it
is obstructed in the abstract and must stay free. The block draws no
TopMetal2 and no TopVia2. Wires over the block must keep the TM2.bR spacing
to the chip's power straps. No analysis of coupling between chip wires and
the block has been made.

Hand-off files
--------------

You rebuild the hand-off files in two steps. ``make signoff`` runs the whole
flow from a clean checkout to the final layout and runs ``signoff`` and the
project's own checks on it. ``make handoff`` then writes the views of that
layout into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``vshader.gds``
     - the layout, SRAMs included
   * - ``vshader.lef``
     - the abstract, with the signal pins, the TopMetal1 supply straps and
       obstructions on Metal1 to TopMetal1
   * - ``vshader_func_slow.lib``, ``vshader_func_typical.lib``,
       ``vshader_func_fast.lib``
     - timing models of the functional mode, for late analysis
   * - ``vshader_shift_slow.lib``, ``vshader_shift_fast.lib``
     - timing models of scan shift, for late analysis
   * - ``vshader_func_slow_early.lib`` and the other four ``_early.lib``
     - the same models with each clock-to-output arc at its earliest path,
       for early analysis
   * - ``vshader.v``
     - the final netlist, with the scan chains
   * - ``vshader_scan.rst``, ``vshader_scan_order.txt``
     - the chains traced on the netlist, and the flops of each chain in
       order
   * - ``vshader_slow.spef``, ``vshader_typical.spef``,
       ``vshader_fast.spef``
     - the parasitics of the routed wires at each corner
   * - ``vshader_func_slow.sdc`` and the other five of ``func`` and
       ``shift`` at ``slow``, ``typical`` and ``fast``
     - stand-alone constraints of each mode and corner, with the port
       budgets counted from the clock pin of the register nearest the mean
       arrival. Each is read with the netlist and the parasitics of its
       corner.
   * - ``grade_change.tcl``, ``grade_change.rst``
     - the derived set-up and its table of each change against the kit
   * - ``vshader_trunks.txt``
     - the layers and width of every clock net above the leaf buffers, with
       its verdict

``make handoff-check-sdc`` times each mode and corner with the stand-alone
constraints, the netlist and the parasitics, and compares the worst slack
with sign-off's. ``make handoff-check-model`` compares the timing models
with the netlist on the port paths, at the hand-off constraints' drivers and
loads and at a second point (every output at 80 fF, every data input driven
by ``sg13g2_buf_1``).

Status
------

The block is not signed off. The figures are those of run clean12, a whole
``make signoff`` from a clean checkout, whose final database the hand-off
views of release 1.0 come from. Run clean12 did not time a reset's
assertion through the clear pins. The latest clean run, clean15, times it in
the flow and at sign-off, and those paths miss setup at slow: 2,729 of 11,447
endpoints at worst -1.889 ns, and 94 of 172 output ports (``vtx_data`` bits
and ``vtx_last``) at worst -0.924 ns, with SRAM enable and address pins among
the misses. The README's status table gives its figures. No hand-off views
were built from it.

.. list-table::
   :header-rows: 1

   * - item
     - result
     - run
   * - setup, slow corner
     - -0.307 ns in the functional mode, 43 of 11,449 endpoints, all inside
       the block, TNS -5.53 ns. Scan shift +15.45 ns.
     - whole sign-off run clean12
   * - hold
     - +0.183 ns slow, +0.158 ns typical, +0.028 ns fast, in both modes
     - whole sign-off run clean12
   * - data transition, 0.9 ns
     - 4 pins over at the slow corner, worst 0.971 ns. No capacitance or
       fanout miss.
     - whole sign-off run clean12
   * - clock transition, 0.5 ns
     - worst 0.264 ns slow, 0.158 ns fast. Sign-off's 150 ps at the typical
       corner is met, worst 35.8 ps.
     - ``make check-clock-slew``, and sign-off's clocks check, run clean12
   * - clock insertion delay and skew
     - 2.754 ns and 0.386 ns at slow
     - ``make check-clock-latency``, run clean12
   * - clock trunks on Metal4 and Metal5 at double width
     - 833 of 903 trunk nets clean, 70 with Metal2 or Metal3 segments at
       0.20 um
     - ``make report-trunks``, run clean12
   * - DRC, LVS
     - clean. The kit's extra DRC rules were not run.
     - whole sign-off run clean12
   * - static IR drop
     - within 2% on both rails (VDD 0.17%, VSS 0.12%), see Power
     - whole sign-off run clean12

The open items stand in ``signoff/pending``, each with its figure.
