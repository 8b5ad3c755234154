Adder mapping
=============

With ``TEMPS`` at 4, detailed placement missed the slow corner by 1.32 ns.
The worst paths were the operand stage's select into the scalar operand's
negation, the lanes' 48-bit accumulate, and the scalar unit's recurrence.
Each of them ran through a chain of about 40 alternating ``nand2`` cells::

    u_operand.a_select_op[3]  ->  u_operand.scalar_operand[19]   -1.317
    u_lane_w.add_accumulator_acc  ->  u_lane_x.accumulator[86]  -0.561
    u_scalar.product[*]  ->  u_scalar.residual[*]               -0.630

A lane synthesized alone showed the cause. Yosys's ``synth`` command ends
with a generic ABC pass that turns the flow's prefix adders back into ripple
chains. With that pass left out (``SYNTH_ARGS = -noabc``), the lane's worst
path fell from 5.97 ns to 3.26 ns with Kogge-Stone trees, at 35% more lane
area. Han-Carlson trees gave 3.60 ns for 28%, and Sklansky 3.86 ns for 26%.
The flow now maps adders to Han-Carlson trees without the generic pass.

.. list-table::
   :header-rows: 1

   * - mapping
     - logic cells
     - placed instances
     - WNS / TNS, global placement (ns)
     - WNS / TNS, detailed placement (ns)
   * - ripple (before)
     - 41,542
     - 55,193
     - -1.326 / -173.9
     - -1.317 / -162.5
   * - Han-Carlson, no generic ABC pass
     - 42,866
     - 55,792
     - -0.44 / -5.88
     - -0.24 / -1.27

The worst path left is the operand stage's B select into the narrow
operand, at -0.24 ns. Every SRAM path has positive slack at placement, with
the worst read at 0.64 ns (``u_out_ram_b_hi``) by ``scripts/sram_paths.tcl``. The runs table gives the same netlist in the core derived again from its area.
These figures come from placement with estimated wires and ideal clocks, and
they were taken before the core was derived again from the new area.
