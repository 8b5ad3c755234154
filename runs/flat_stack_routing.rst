Global routing of the flat SRAM stacks
======================================

The first clock tree's database (*First clock tree*) was routed globally
again to find where the overflow lies. The trunk rule was taken off every
net for these runs, since the router otherwise spends each round dropping it
from one or two more nets (``GRT-0273``) and starts its extra iterations
again. Each run wrote the router's congestion report, whose markers were
summed in 100 um bins.

With three extra iterations the route took 28 seconds and ended with an
overflow of 5,652, almost all of it vertical::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          174664         92520           52.97%             0 /  2 / 320
    Metal3          303188        187377           61.80%             3 /  1 / 25
    Metal4          427669        112891           26.40%             1 /  3 / 5232
    Metal5          515231        177312           34.41%             3 /  1 / 75

Every bin with overflow lies over an SRAM of the two flat stacks, over the
bodies of ``u_in_ram_b_lo``, ``u_in_ram_a_hi`` and ``u_in_ram_b_hi`` in the
west and over the output SRAMs in the east, with 65 to 107 overflowing wires
in each row of bins across an SRAM. The SRAMs block Metal1 to Metal4, so no
vertical layer crosses them, yet the router had put wires straight across.

A count on the placed netlist showed why. In the west stack, 330 nets have
pins on both sides of an SRAM west of the channels' mouth, 135 of them
between the ``lo`` and ``hi`` channels (shared SRAM addresses and enables,
attribute bits and the placer's buffers) and 195 between a channel and the
datapath above the stack. Routed legally, each must leave its channel at the
east end, which adds about 200,000 um of wire in the west stack alone, up to
1,500 um for one net. The placer sees none of it, because it measures a net
by its bounding box.

A longer route with reports every five iterations did not converge:

.. list-table::
   :header-rows: 1

   * - extra iterations
     - overflow in the report
   * - 5
     - 4,483
   * - 10
     - 2,704
   * - 15
     - 2,752
   * - 20
     - 2,698
   * - 25
     - 3,269

Each iteration took longer as the router widened its search, over a minute
by the twentieth, and the overflow still lay over the same SRAMs, so the run
was stopped.

The floorplan was changed in answer (review finding 17 in *Vertex shader
design review*). The buffer SRAMs now stand upright in four columns on each
side, each pair facing across a channel that opens north into the datapath,
and a net between two channels crosses the SRAMs on Metal5. Turned upright,
an SRAM's Metal4 supply pins run across the column, so the columns are placed
where the core's TopMetal1 straps land on them, and the floorplan check
counts the via stacks there. The run *Upright SRAM columns* in the runs table
is the first on the new floorplan.
