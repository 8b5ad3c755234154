Upright SRAM columns
====================

These runs took the floorplan with the buffer SRAMs upright (review finding
17 in *Vertex shader design review*) from synthesis to routing. Each step
below was judged by a global route of the placed or clock-tree database with
10 extra iterations, whose overflow is given.

Placer and turned macros
------------------------

The first placement on the new floorplan stopped in timing-driven global
placement::

    [CRITICAL RSZ-2008] buffering pin u_output_buffer.read_buffer_q$_DFF_PN0_/Q: wire step options empty

A placement without the timing-driven mode finished, but its global route
overflowed by 10,489, mostly on Metal3 and Metal5 across the SRAM columns. The
cells on the SRAMs' pins lay 300 to 450 um east of them: the multiplexer on
``A_DOUT[0]`` of ``u_in_ram_a_lo`` and ``u_in_ram_b_lo`` (pins at x = 128.6
and 213.3 um) sat at x = 571 um, and the tie cells of the mask pins were
placed at floorplan time as if the macro were not turned. The database gives
the right pin places (``getBBox`` and ``getAvgXY`` of the pins), so the
placer's own model of a turned macro's pins is wrong.

``flow/sram_cells.tcl`` now places every cell on a net that joins only the
SRAMs of one channel beside its pins before global placement, 1,355 cells at
1.0 um from their pins on average, and holds them there. The timing-driven
placement then finished without RSZ-2008, and the channels held their own
logic. The global route overflow fell to 3,343.

Supply via stacks
-----------------

Over each upright SRAM the grid's TopMetal1 straps had a via stack on every
supply bar of their net, and the router found no Metal5 track across the
column at the straps. Keeping the stacks on every third bar of each supply
pin (``flow/pdn_finish.tcl``) brought the overflow to 2,796 on the placed
database.

Clock trunks
------------

With the clock tree built and its trunk rule (0.40 um width, 0.42 um
spacing) in force, the overflow rose to 26,361. A single trunk net counted
200 tracks in each gcell where it crossed a column on Metal5, and the router
dropped the rule net by net (``GRT-0273``). Without the rule the same
database overflowed by 3,347. The rule is now put on the trunks after global
routing, so that the detailed router widens them inside their routes.

Layer capacities
----------------

Most of the remaining overflow lies over the SRAM columns, where the router
counts 3 to 6 free Metal5 tracks in a gcell row that holds 17, with only the
straps' via stacks on Metal5 there. Global routing now has capacities of its
own (``flow/grt_layers.tcl``), and placement keeps the conservative ones:

.. list-table::
   :header-rows: 1

   * - cut on Metal2, Metal3, Metal4, Metal5
     - overflow after 10 iterations
   * - 65%, 50%, 15%, 15%
     - 3,347 (Metal3 1,153, Metal5 2,145)
   * - 40%, 30%, 5%, 0
     - 1,195 (Metal3 34, Metal5 1,121)

The flow goes on to detailed routing with the overflow that is left.

Routing stage
-------------

The flow's repair after global routing and its antenna repair after global
routing were taken out of the routing stage, because each ran an incremental
global route that did not end on the overflow over the columns (over 20 and
8 minutes); slew and capacitance are repaired after the clock tree instead.
Global routing then ended with 1,192 overflow (Metal5 1,134), and detailed
routing, on 8 threads, converged in 1 hour 11 minutes with the antenna
repair::

    iteration   0      1      2     3    4   5   6   7   8   9  10  11
    violations  30,227 10,675 9,701 378  26  3   3   2   1   1   1   0

The antenna repair then found 183 violations, put in diodes, and routed
again to no violation (4,572, 399, 293, ... 0), with 8 and then 1 violation
in the next rounds and none in the last. Wire length is 4,350,775 um.

First sign-off of the routed layout
-----------------------------------

``signoff`` ran on the final database and GDS in groups, each with its own
output folder (``--only timing``, ``layout``, ``logic``, ``power,ir``,
``drc``, ``lvs``, ``gatesim`` and the project checks). The function checks
(lock, design, bench, coverage, mutants) are those of CI.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -2.04 ns in ``func`` at the slow corner, 995 of 11,450
       endpoints, worst ``u_operand.b_select_op[28]`` to ``operand_b[16]``;
       hold -0.11 ns ``func`` fast, -0.60 ns ``shift`` slow
       (``u_reg_port.held_data`` to ``access_data``)
   * - electrical
     - 359 pins over 0.9 ns at slow, worst 2.26 ns; SRAM read data up to
       74.4 fF against 64 fF
   * - clocks
     - 18 of 5,138 clock pins over 150 ps at typical, worst 385 ps
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
   * - placement, macros, grid, routing, antenna
     - pass (routing: no marker, open or short)
   * - size, structure, equiv, rtl, crossings
     - pass
   * - power, ir
     - pass: 54.865 mW on the workload (clock 27.9 mW, macros 4.6 mW),
       static drop 0.27% (3.3 mV) from the 243 feed points of each rail
   * - lvs
     - pass, 11 of 11 items, the SRAMs compared as the kit's black boxes
   * - drc
     - no verdict: the front-end, back-end and well parts of the kit's deck
       gave 0 markers (``front.lyrdb``, ``back.lyrdb``, ``wells.lyrdb``);
       the extra rules had run 42 minutes without ending when this record
       was written
   * - gatesim
     - fail: from random and all-ones starts every run sees a vertex beat
       at 3.8 ns, before the synchronized core reset takes effect

The project's checks on the final layout, with the sign-off's extracted
parasitics where they time: clock slew worst 0.447 ns slow and 0.337 ns
fast (pass), insertion delay 2.785 ns (pass) and skew 0.689 ns (fail, 0.571
ns on placement estimates), floorplan and scan 107 checks (pass), scan shift
of every chain of the final netlist 17 checks (pass), TopMetal2 (pass, the block has none),
four-state simulation 13 checks (pass), and the trunk report 615 of 651
nets clean, 36 with Metal2 or Metal3 segments at 0.20 um (fail).

The setup misses and the slew over 0.9 ns come from routed wires that no
repair saw, since the repair after global routing was skipped; the next
pass repairs on the routed database by a scripted ECO.
