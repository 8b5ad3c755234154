First clock tree
================

The clock tree was built once on the placed design of the runs table's last
run, with the tree builder's own H-tree, leaf clusters of 8 sinks (the kit's
fanout limit), 100 um between buffers and ``sg13g2_buf_16`` at the root. A
``sg13g2_buf_16`` was then put at each clock pin, the SDC read again with the
tree built, setup and hold repaired, and the grade's trunk rule (0.40 um
width and 0.42 um spacing on Metal4 and Metal5) put on the 738 nets above the
leaf buffers. The figures below use parasitics estimated from placement. No
net was routed or extracted.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``clk`` tree cells
     - 1,740 ``sg13g2_buf_16`` and 395 dummy loads
     -
   * - ``reg_clk`` tree cells
     - 31
     -
   * - stages from port to sink
     - 16 to 22
     -
   * - insertion delay, slow corner with derates
     - 2.956 ns
     - 3.0 ns
   * - skew over 5,065 register and SRAM clock pins
     - 0.503 ns
     - 0.6 ns
   * - worst clock slew, slow and fast
     - 0.493 ns and 0.491 ns
     - 0.5 ns
   * - setup WNS after repair, slow, ``func``
     - -0.096 ns (TNS -0.82 ns)
     - 0
   * - hold WNS after repair, slow and fast
     - +0.024 ns and +0.026 ns, with 1,018 hold buffers
     - 0

The checks ``scripts/check_clock_slew.tcl`` and
``scripts/check_clock_latency.tcl`` passed on this tree, and failed with their
limits tightened to 0.2 ns, 2.0 ns and 0.1 ns. The repair stopped with
``RSZ-0062 Unable to repair all setup violations``.

Global routing of this tree did not converge. After about 25 minutes the
router was still running extra iterations against overflow (``GRT-0101``),
and it had dropped the trunk rule on 46 clock nets to reduce congestion::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_7_0_0_clk_regs

The run was stopped there. The trunk report therefore has no routed or
global-routed database to read, and its clean result is unproven.

A second global route, on the same database with the clock nets free on
Metal2 to Metal5 and the flow's layer adjustments (65% off Metal2, 50% off
Metal3, 15% above), was stopped by its 40-minute limit while it still ran
rounds of 30 extra iterations against overflow. It dropped the trunk rule on
10 nets. The routing resources it reported after the adjustments were::

    Metal2     Vertical      2191916        729249          66.73%
    Metal3     Horizontal    2242231       1050112          53.17%
    Metal4     Vertical      2208474       1763198          20.16%
    Metal5     Horizontal    2426705       1940800          20.02%

So the clock layer range alone does not explain the overflow. The next runs
should read the congestion map of a global route with a shorter iteration
limit, and weigh the layer adjustments, the dense middle band around the
operand stage and the 1,740 leaf buffers of the largest size.
