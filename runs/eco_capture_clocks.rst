Rebuffer chains and capture clocks in the timing ECO
====================================================

The whole sign-off run of v9e read setup -0.700 ns at slow, where the ECO's
own repair had ended at -0.080 ns on its estimates. Every one of the 88
failing endpoints ran through a chain of ``sg13g2_buf_1`` rebuffer cells.
The runs below start from the routed database of v9 (``5_route.odb``) with 6
threads, except the probes, which used 1 or 2.

Chains strung by the setup repair
---------------------------------

The sign-off's worst path ran from ``u_operand.scale_op[1]`` to
``u_operand.scalar_operand[21]`` through ten ``sg13g2_buf_1`` cells in series,
all within 40 um of each other, each adding 0.11 to 0.17 ns::

    0.1656    8.0459 ^ rebuffer17416/X (sg13g2_buf_1)
    0.1194    8.1653 ^ rebuffer17415/X (sg13g2_buf_1)
    ...
    0.1073    9.1046 ^ rebuffer17407/X (sg13g2_buf_1)
   -0.7005   slack (VIOLATED)

The ECO removed chains of ten or more once after its first setup repair, and
the repair that followed strung new ones. Timed with sign-off's slow
parasitics on the v9e layout, the chains of three or more lie on these paths:

.. list-table::
   :header-rows: 1

   * - cells in the chain
     - chains
     - worst setup slack through them (ns)
   * - 3
     - 4
     - +0.151 to +2.811
   * - 4 and 5
     - 5
     - -0.569, -0.375, -0.123, +0.043, +0.086
   * - 7 to 11
     - 5
     - -0.700, -0.674, -0.650, -0.601, +0.111

The ECO now removes every chain of four or more after each setup repair and
repairs again, up to twice. Chains that the third repair leaves go with a
hold repair only. In run e10b the three removals took 66, 21 and 20 cells,
and the estimate's worst slack moved from -0.084 ns to -0.087, -0.058 and,
after the last removal, -0.098 ns. The repair's estimate thus counts a chain
as a small gain, where the extracted wires show it as pure delay.

Capture clocks
--------------

Run e10b's global route of the edited nets read -0.383 ns. The worst path,
again into the scalar operand, had a launch clock of 2.745 ns against a
capture clock of 2.199 ns, so 0.55 ns of the period went to skew. On the v9e
layout the scalar operand flops missed setup by 0.40 to 0.70 ns while every
path that they launch had over 5.9 ns of slack, and their clocks arrived
0.15 to 0.19 ns before the latest ``clk`` sink (2.764 ns).

The ECO now delays the clock of each flop that misses setup by less than the
0.1 ns margin and whose launches have slack to give: one ``sg13g2_buf_16`` in
front of its clock pin for each 0.12 ns that its setup lacks, at most two, and
no more than its launches can give up or than leaves its clock after the
latest sink. Insertion delay and skew therefore stay as they were. In run
grt_c (1 thread, stopped after the global route of the edited nets) this put
105 buffers in front of 80 groups of flops.

.. list-table:: Slow corner, ``func``, from the ECO's own reports
   :header-rows: 1

   * - run
     - after the setup repair (estimate)
     - after the last chain removal
     - global route of the edited nets
     - overflow after the congestion passes
   * - e9d (ECO of v9e)
     - -0.084 ns
     - -0.080 ns (chains of ten or more only)
     - -0.565 ns, TNS -2.05 ns
     - 2
   * - e10b (chains of four or more)
     - -0.084 ns
     - -0.098 ns
     - -0.383 ns, TNS -4.98 ns
     - 0
   * - grt_c (and capture clocks)
     - +0.036 ns
     - +0.036 ns
     - -0.107 ns, TNS -0.39 ns
     - 0

Figures on global routes are estimates. The clock trunks have no wires at
that point and are timed from their global routes, which put the launch clock
of the worst path 0.13 ns later than the v9e sign-off did.

Ports, fanout and diodes
------------------------

The same ECO puts a ``sg13g2_buf_4`` beside the last flop of each chain whose
``scan_out`` port shared the flop's ``Q`` net with the core's logic (four
ports on v9), gives the constant clock's root buffer
(``clkbuf_0_u_operand.const_clk``, 16 loads against the fanout limit of 8) a
twin on the same input for the southern half of its loads, and moves every
antenna diode that stands in a zone where no other pin of its net is beside its
net's nearest other pin (9 on v9, among them the diode of ``net7308`` that the
zone check had failed on v9e).

Run e10b was stopped in its detailed route after pass 2 (19,267 / 4,054 /
3,293 violations), because the capture clock step made its result obsolete.

Routed result
-------------

Run e10c is the whole ECO of 98ecb34 on v9's routed database, 6 threads. Its
global route and its repair gave the figures of grt_c. The detailed router
needed 83 minutes (20,155 / 3,766 / 3,228 / 606 / 211 / 108 / 40 / 27 / 27 ...
0), against 45 minutes in e9d, and stayed on a few violations for several
slow passes. An extraction of its routed database before the antenna repair
(scaled by 1.12 as sign-off scales it) read setup -0.585 ns, TNS -20.21 ns, with
the same start and end as before::

    0.851    5.633 v _117016_/Y (sg13g2_nand3_1)      66 fF, slew 0.911 ns
    0.284    9.869 ^ _118082_/Y (sg13g2_nand2_2)     107 fF
    2.838            launch clock at u_operand.scale_op[0]
    2.359            capture clock at u_operand.scalar_operand[7]
   -0.585   slack (VIOLATED)

Two of the losses come from routing after the repair. The net of
``_117016_`` had 146 um of wire in v9 and 245 um after the ECO, because the
congestion pass took its wire away and the global route sent it round. The
net of ``_118082_`` spans 499 um between its pins in both layouts: the gate
stands half a millimetre from the flop that it feeds, which no repair on the
routed layout moves. The estimate before the route had put this path within
0.04 ns of met.

The clock tree also arrived later after the ECO routed every trunk again.
The latest ``clk`` sink without a capture delay read 2.838 ns (2.751 ns in the
ECO's extraction before its edits), and a flop that the capture step had
given one stage up to the old latest arrival read 2.956 ns, 44 ps under the
3.0 ns limit. Each capture stage measured 0.100 to 0.150 ns on the extracted
wires (median 0.110 ns), close to the 0.12 ns step.

Sign-off of v10c
----------------

Run v10c is v9's routed layout with the ECO of run e10c, then ``make final``
and a whole ``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` in a folder
whose stamps were written for the current inputs. The ECO's own report after
its final extraction read -0.987 ns (TNS -99.64 ns), 7 slew and 3
capacitance pins. The command ended SIGNOFF FAIL, 26 checks passing:

.. list-table::
   :header-rows: 1

   * - item
     - v9e (ECO of 83b2f42)
     - v10c (ECO of 98ecb34)
   * - setup, ``func`` slow
     - -0.700 ns, 88 endpoints, TNS -25.93 ns
     - -0.581 ns, 76 endpoints, TNS -20.16 ns
   * - hold, fast
     - +0.034 ns
     - +0.027 ns
   * - data slew at slow
     - no pin over 0.9 ns
     - 4 pins, worst 0.930 ns (``_095453_/A``)
   * - SRAM output capacitance
     - 58.62 fF
     - 71.83 fF slow, 64.75 fF typical (``u_const_ram`` ``A_DOUT[51]``, 64 fF)
   * - fanout
     - ``clkbuf_0_u_operand.const_clk`` 16
     - none over 8
   * - port buffers
     - four ``scan_out`` ports without one
     - pass
   * - clock pin slew at typical (150 ps)
     - pass, 119 ps
     - fail, 268 ps at ``u_operand.operand_a[57]``
   * - insertion delay and skew at slow (own check)
     - 2.764 ns and 0.463 ns
     - 2.955 ns and 0.660 ns (fail)
   * - trunk report (own check)
     - 43 of 796 fail
     - 51 of 827 fail
   * - zone check (own check)
     - ``net7308``
     - ``net7308`` and ``net5229``

DRC, LVS, antenna, routing, parasitics, grid, IR drop, power and the port
skew checks passed in both. The floorplan check did not run in v10c, because
the re-stamped folder lacked the synthesis report that it reads first.

The skew miss comes from the capture step. Its flops were the latest ``clk``
sinks after the ECO routed the trunks again, so skew rose from 0.463 ns to
0.660 ns. The clock pin of ``u_operand.operand_a[57]`` has hung
on a trunk net (``clknet_7_15_0_clk_regs``, driven 530 um away) since the
clock tree stage; its slew passed in v9e and reached 268 ps once that net was
routed again. The two zone misses are antenna diodes that the ECO's own
antenna repair put below the columns' top beside mouth buffers that stand
1.8 um above it, after the diode step had moved the earlier diodes out. The
slew and capacitance misses are on nets that the congestion pass routed
again after the repair.

A second pass
-------------

Run e10d ran the same ECO again, 8 threads, on e10c's routed database before
its antenna repair, to see whether a second pass on the extracted wires
converges. It started from -0.585 ns with 4 slew and 1 capacitance pins
over, added 279 skew buffers on 216 leaf nets (its latest sink was now
2.956 ns) and 53 capture stages, and its repair ended at +0.094 ns on the
estimate. Its global route left 47 overflow, 6 after one congestion pass
(5,740 nets freed, 6 left where no kept wire was near). The detailed router
took 43 minutes (18,141 / 2,589 / 2,017 / 412 / 69 / 3 / 3 / 0) and two
antenna rounds 33 more. An extraction of its final database, scaled as
sign-off scales it, read setup -0.358 ns, TNS -4.80 ns, the worst path now
from ``u_operand.const_row[15]`` to ``u_operand.operand_b[21]`` through a
``nor4_2`` whose rerouted net carries 69 fF at 0.949 ns of slew. No sign-off
ran on it, and its skew was not measured.

A second pass thus gained 0.23 ns and again left nets over the slew limit
that the congestion pass had routed after the repair. The ECO's own report
after its final extraction read -0.702 ns for this database and -0.987 ns
for e10c, where the extraction above and sign-off read -0.358 ns and
-0.581 ns. Its last report is about 0.35 to 0.4 ns pessimistic, and the
cause is not traced.

Capture bound and trunk registers
---------------------------------

Run e10e (12 threads) tried two of the changes below on v9's routed database:
each capture delay bounded by the latest sink less 0.1 ns and counted down to
whole stages, and a leaf ``sg13g2_buf_16`` in front of each of the 39 registers
that the tree builder had hung on nets that also drive leaf buffers. The
latest sink then read 2.845 ns in the ECO's extraction, the skew step put 161
buffers on 120 leaf nets and the capture step 43 on 43 groups, and the repair
ended at -0.017 ns on the estimate. The global route left 4 overflow after
two congestion passes, and the detailed router took 47 minutes
(19,742 / 3,299 / 2,808 / 298 / 127 / 11 / 8 / 8 / 0). Its antenna rounds
were not waited for. On the extracted routed wires, before antenna repair:

.. list-table::
   :header-rows: 1

   * - item
     - e10c (same point)
     - e10e
   * - setup, ``func`` slow
     - -0.585 ns, TNS -20.21 ns
     - -0.584 ns, TNS -18.58 ns
   * - insertion delay and skew (``make check-clock-latency``)
     - not run at this point; 2.955 and 0.660 ns at sign-off
     - 2.783 ns and 0.393 ns, pass
   * - worst data slew
     - 0.93 ns at ``_095453_/A``
     - 1.17 ns at ``_123671_/Y``

The bound and the leaf buffers kept the clocks inside their limits, with less
skew than v9e (0.463 ns). Setup did not move, and the worst slew is again on a
net that the congestion pass routed after the repair (the same ``nor4_2`` that
detoured in the ECO of v9).

Decision
--------

The flow returns to the ECO of v9e (``git`` history: 83b2f42), whose sign-off
has one failing class fewer and meets every own clock check. The steps of
98ecb34 are kept in its history for the next version, with these changes
that the runs above call for:

- bound each capture delay by the latest sink less the 0.1 ns that the
  trunks' new routes added, and count stages down rather than to the
  nearest step (tried in e10e up to detailed routing);
- put a leaf buffer in front of every register whose clock pin hangs on a
  trunk net (tried in e10e up to detailed routing);
- check the zones of antenna diodes after the ECO's antenna repair, and
  place mouth buffers so that legalization keeps them 30 um above the
  columns' top;
- reroute fewer kept wires in the congestion pass, because each rerouted
  net is timed only by estimate until the ECO has ended.

