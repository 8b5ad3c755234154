Timing ECO
==========

The first routed layout (record *Upright SRAM columns*) missed setup by
2.04 ns and had 359 pins over the data slew limit, because no repair had seen
its routed wires. These runs built the scripted ECO of ``make eco``
(``flow/eco.tcl``) on that routed database.

Correlation
-----------

The ECO extracts the routed wires with the kit's rules and scales their
capacitance to the corners as sign-off does (1.12 at slow, 0.88 at fast).
Before any edit it read the same figures as sign-off's timing group on the same
layout::

    ECO 7_eco    1.2 min: round 1, before: slow setup WNS -2.042 TNS -400.46, hold WNS -0.872 TNS -21.92 ns
    ECO 7_eco    1.3 min: round 1, before: 359 slew and 4 capacitance violations

Sign-off gave -2.0423 ns over 995 endpoints (TNS -383.6 ns). The ECO's TNS is
larger because the flow's constraints leave the test controls free, so that the
scan paths are timed too, and its hold figure includes the crossings between
the clocks (see below).

The worst path ran through weak gates driving long routed nets: an
``sg13g2_a22oi_1`` drove 174 fF with a 2.25 ns edge, and ``sg13g2_buf_1``
placement buffers drove up to 145 fF. The routes of those nets detour round
the SRAM columns, so their placement estimates were far shorter.

Incremental routing
-------------------

The first attempt removed the wires of the 1,302 nets that the edits touched
and ran the detailed router on the database read from disk. The router
stopped in its first pass::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1132.32, 1352.82) end=(1132.8, 1352.4), layer Metal2 on net scan_out[3]

It reported 65 nets, each with a wire that ends on an extended point at an
SRAM or port pin (``POINT_EXT`` in the wire's encoding). Read back, the router
joins that point to the first point of the net's next path, which gives the
oblique step. The wires themselves have no such step. The second attempt also
removed the wires of the 2,366 nets with extended points. The router then
counted 180,451 violations at 30% of its first pass and 352,866 at 60%, and was
stopped.

The third attempt removed every signal wire, renewed the touched nets' global
routes incrementally, and routed the block again in detail from the guides. The
router reached 0 violations in 12 iterations (32,823 after the first, 10,595
after the second), close to the routing stage's own run. The antenna repair
that followed then stopped the router::

    [ERROR DRT-0352] Input route guides are congested.

The repair routes its diodes' nets globally, and the global router held the
routes of the edited nets only. The fourth attempt routed every net globally
again, with the routing stage's settings (overflow 1,220, against 1,192 in the
routing stage), and in detail to 0 violations in 43 minutes. Its antenna check
then found 111 nets over the ratio, and the repair stopped in its own global
route::

    [INFO ANT-0002] Found 111 net violations.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The routing stage's repair, in a session that had not routed globally, met 8
nets and repaired them. Here the global router holds the block's overflow over
the SRAM columns, and the repair's incremental route does not accept it. The
routed database had been written before the repair. The ECO now stops after
the detailed route and reports the antennas, and the fill cells and supply
connections were added to that database in a session of their own, as the
script's last steps do. A second round for what the first leaves would need
the router to read back its wires, which it cannot do from disk, so there is
none.

Result
------

The ECO that ``make eco`` now runs made these edits before routing the block
again: ``repair_design`` resized 110 cells and put in 56 buffers, 35 drivers
still over their limit got a ``sg13g2_buf_8`` beside them, 13 clock nets were
split at their sinks' centre, 37 leaf nets got one delay stage each, setup
repair resized 194 cells and swapped pins on 48, and hold repair put in 304
buffers, those of the register port's held buses included. Global routing left 1,220 overflow
(1,146 on Metal5), and detailed routing reached 0 violations in 43 minutes.

A whole ``signoff run --record`` on the result gave SIGNOFF OPEN, with 25
checks passed and antenna, slack, clocks and electrical open::

    OPEN  slack        33 of 36 items passed, 213 s
            fail setup/func/slow_1p08V_125C: -1.4941 ns (at least 0), u_writeback.dot_q[2]$_DFF_PN0_/Q to u_writeback.out_data[13]$_DFF_P_/D; 433 of 11450 endpoints miss, by 141.3 ns in all
    OPEN  electrical   7 of 19 items passed, 207 s
            fail slew/func/slow_1p08V_125C: 262 pins over; worst u_writeback.out_data[88]$_DFF_P_/D 2.591 ns (at most 0.9)
    OPEN  antenna      0 of 1 items passed, 159 s
    PASS  drc          3 of 3 items passed, 1130 s
    PASS  lvs          11 of 11 items passed, 1055 s

.. list-table::
   :header-rows: 1

   * - figure
     - first routed layout
     - after the ECO
   * - setup WNS, func slow
     - -2.04 ns, 995 endpoints, TNS -383.6 ns
     - -1.49 ns, 433 endpoints, TNS -141.3 ns
   * - hold WNS, func slow / fast
     - -0.045 / -0.106 ns
     - +0.086 / -0.078 ns
   * - hold WNS, shift slow / fast
     - -0.60 / -0.31 ns
     - +0.086 / -0.078 ns
   * - pins over the data slew limit, slow
     - 359, worst 2.26 ns
     - 262, worst 2.59 ns
   * - clock pins over 150 ps, typical
     - 18, worst 385 ps
     - 25, worst 259 ps
   * - worst clock slew, slow / fast (own check)
     - 0.447 / 0.337 ns
     - 0.315 / 0.229 ns
   * - insertion delay, skew (own check, slow)
     - 2.785, 0.689 ns
     - 2.825, 0.653 ns
   * - trunk nets clean (own report)
     - 615 of 651
     - 666 of 701
   * - nets over the antenna ratio
     - 0
     - 111
   * - placed cells, cell area
     - 58,102 after the tree
     - 59,732, 911,600 um2
   * - power, transform workload
     - 54.9 mW
     - 55.3 mW
   * - IR drop
     - 0.27%
     - 0.23% (2.8 mV)

The held buses' hold misses in scan shift are gone, and slow-corner hold
passes in both modes. Setup, slew and the clock figures moved less than the
ECO's own timer promised before routing (setup -0.106 ns, 40 slew pins),
because the new routes took other detours than the old ones: the worst path
now runs through ``u_writeback`` into ``out_data``, which met timing on the
first layout. A repair on the routed wires is only sound if the untouched nets
keep their wires, which needs the router to read back a database from disk.
The repair after global routing, which the routing stage skips, is the other
way: its incremental global route, which ran over 20 minutes without ending in
the routing stage, ended here in about 8 minutes on the edited nets.

The ECO's routed database was written before the antenna repair that stopped,
and the fill cells and supply connections were added in a session of their
own, with the same commands as the script's last steps. ``flow/eco_names.tcl``
then renamed 58 nets that had their buffer's name: with the names shared,
sign-off's parasitics reader left 46 of them partly unannotated, and Yosys
stopped reading the final netlist for the equivalence, power and logic checks.
The run whose figures stand above is the one on the renamed database.

Not run: ``make signoff`` from a clean checkout (the stages ran one by one in
the existing build, and sign-off and the project's checks were run on the
result with the commands that ``make signoff`` uses), and the kit's extra DRC
rules, which the configuration leaves out.
