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
