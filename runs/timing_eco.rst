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
oblique step. The wires themselves have no such step. (The record *Detailed
routing after extraction* later found the cause: the ECO's extraction, not the
read from disk, rewrites the wires in the session.) The second attempt also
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

First result
------------

The first version of ``make eco`` made these edits before routing the block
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
the routing stage, ended here in about 8 minutes on the edited nets. The
second version below takes that way.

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

Repair on the new global routes
-------------------------------

The second version keeps the first round on the extracted wires, routes the
whole block again globally, and then repairs a second time on the parasitics
of the new global routes (``estimate_parasitics -global_routing``), which the
detailed router follows. The resizer renews the routes of the nets it changes;
the buffers put in by hand and the cells that legalization moves are routed
between ``global_route -start_incremental`` and ``-end_incremental``. Each
incremental route took under half a minute.

Two trials were stopped in the second round. The clock split of the first
version, a buffer in front of all the sinks of a slow clock net, adds a stage,
and the skew repair then chased the latest sink::

    ECO 7_eco    9.8 min: round 2: delayed 3 sinks of clknet_leaf_415_clk_regs by 4 buffers, 0.379 ns short

It had put buffers on 296 leaf nets, up to 0.59 ns short, when it was stopped.
The split now copies the net's driving buffer, fed from the driver's own input,
and gives the farther half of the sinks to the copy, so that no sink gains a
stage. With that split made on the extracted wires in round 1, the latest sink
moved from 2.65 to 2.79 ns, because the split nets kept their old parasitics,
and 472 delay buffers followed on 392 leaf nets. The clock is now mended in the
second round only, and at most two delay stages go on a leaf net.

The first run that completed (commit "Repair the ECO's second round on the
new global routes")::

    ECO 7_eco    3.2 min: round 1, after hold repair: slow setup WNS -0.147 TNS -0.24, hold WNS 0.230 TNS 0.00 ns
    ECO 7_eco    5.9 min: round 2, before: slow setup WNS -1.287 TNS -51.31, hold WNS -0.059 TNS -0.06 ns
    ECO 7_eco    5.9 min: round 2, before: 110 slew and 0 capacitance violations
    ECO 7_eco    7.4 min: round 2: latest clk sink u_temps.entry[311]$_DFF_P_/CLK at 2.768 ns
    ECO 7_eco   10.0 min: round 2: 347 buffers on 288 leaf nets
    ECO 7_eco   12.9 min: round 2, after: slow setup WNS 0.056 TNS 0.00, hold WNS 0.250 TNS 0.00 ns
    ECO 7_eco   12.9 min: round 2, after: fast setup WNS 2.191 TNS 0.00, hold WNS 0.080 TNS 0.00 ns
    ECO 7_eco   66.4 min: routed in detail

Round 1 resized 110 cells, put in 56 buffers, 35 strong buffers beside weak
drivers and 568 hold buffers. Round 2 split 23 clock nets, put 347 delay
stages on 288 leaf nets, 84 repair buffers and 141 hold buffers. The global
route left 1,231 overflow (Metal5 1,161). The detailed route reached 0
violations in 53 minutes on 8 threads, and the antenna repair, now run with
``-allow_congestion``, took the nets over the ratio from 104 to 4, 2 and 1 in
its three rounds (163, 12 and 2 diodes).

Its whole sign-off run gave setup -0.513 ns over 203 endpoints, hold -0.006 ns
at the fast corner on one scan data pin, 96 pins over the data slew limit and
one antenna net. The worst slew, 2.43 ns, was at a hold delay cell
(``sg13g2_dlygate4sd3_1``) that the hold repair had put in front of a long
scan and data net, after the last slew repair, and most other slew misses were
within 1.2 ns, on nets that the second round had left within its 10% margin.
The second round now repairs slew and capacitance once more after the hold
repair, and keeps a 20% margin (``ECO_ROUTE_MARGIN``) on the global routes.

The run with those changes::

    ECO 7_eco    6.6 min: round 2: latest clk sink u_out_ram_b_hi.u_sram/A_CLK at 2.774 ns
    ECO 7_eco    9.6 min: round 2: 430 buffers on 362 leaf nets
    ECO 7_eco   12.9 min: round 2, after electrical repair: 1 slew and 0 capacitance violations
    ECO 7_eco   13.3 min: round 2, after: slow setup WNS -0.275 TNS -3.67, hold WNS 0.229 TNS 0.00 ns
    ECO 7_eco   13.3 min: round 2, after: fast setup WNS 2.198 TNS 0.00, hold WNS 0.080 TNS 0.00 ns
    ECO 7_eco   68.4 min: routed in detail
    ECO 7_eco  107.0 min: wrote 7_eco.odb

Round 2 put in 89 repair buffers, 188 hold buffers and 430 delay stages. The
antenna repair took the nets over the ratio from 111 to 7, 2 and 0 (205, 15
and 2 diodes). The first whole sign-off run on the result ended in SIGNOFF
FAIL, because the antenna row of the pending list no longer matched a failure
("nothing fails under the pending row vshader:antenna: remove the row"). With
the row removed, a whole ``signoff run --record`` (``runs/signoff.csv``) gave
SIGNOFF OPEN, with 26 checks passed and slack, clocks and electrical open::

    OPEN  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 67 pins over; worst u_output_buffer.capture_data[31]$_DFF_P_/SCD 1.091 ns (at most 0.9)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_code_ram.u_sram/A_DOUT[61] 67.38 fF (at most 64)
    OPEN  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.41602 ns (at least 0), u_input_buffer.attribute[12]$_DFF_P_/Q to u_operand.scalar_operand[5]$_DFF_P_/D; 181 of 11450 endpoints miss, by 23.72 ns in all
    OPEN  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 286.7 ps (at most 150), u_temps.entry[914]$_DFF_P_/CLK; 9 of 5138 pins over
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - first version
     - second version, first run
     - second version
   * - setup WNS, func slow
     - -1.494 ns, 433 endpoints, TNS -141.3 ns
     - -0.513 ns, 203 endpoints, TNS -30.45 ns
     - -0.416 ns, 181 endpoints, TNS -23.72 ns
   * - hold WNS, slow / fast, both modes
     - +0.086 / -0.078 ns
     - +0.202 / -0.006 ns (1 endpoint)
     - +0.211 / +0.043 ns
   * - pins over the data slew limit, slow
     - 262, worst 2.59 ns
     - 96, worst 2.43 ns
     - 67, worst 1.09 ns
   * - pins over their capacitance limit, slow
     - 5
     - 2
     - 1 (an SRAM output at 67.4 fF)
   * - clock pins over 150 ps, typical
     - 25, worst 259 ps
     - 14, worst 423 ps
     - 9, worst 287 ps
   * - worst clock slew, slow / fast (own check)
     - 0.315 / 0.229 ns
     - 0.504 / 0.359 ns
     - 0.477 / 0.327 ns
   * - insertion delay, skew (own check, slow)
     - 2.825, 0.653 ns
     - 2.814, 0.539 ns
     - 2.785, 0.511 ns
   * - trunk nets clean (own report)
     - 666 of 701
     - 957 of 1,005
     - 1,033 of 1,089
   * - nets over the antenna ratio
     - 111
     - 1
     - 0
   * - placed cells, cell area
     - 59,732, 911,600 um2
     - 60,728, 935,621 um2
     - 60,971, 941,619 um2 (64%)
   * - power, transform workload
     - 55.3 mW
     - 57.8 mW
     - 59.4 mW (clock 32.4 mW)
   * - IR drop, VDD / VSS
     - 0.21% / 0.23%
     - 0.23% / 0.29%
     - 0.22% / 0.26% (2.6 / 3.2 mV)

Setup now fails on the nets that cross an SRAM column. The worst path runs
from the attribute capture flops in a west channel to the operand stage in the
middle band. On the first version's layout, 142 nets were routed longer than
300 um and 2.5 times their half-perimeter, all of them between the channels and
the middle band at the height of the SRAM columns. The placer puts logic on
both sides of a column, and a wire between them must leave the channel at its
north end and come back, since the column blocks Metal1 to Metal4 and Metal5
is full over it. Repair can only shorten such paths by buffering; the cure is
in placement, which has not been changed yet.

The slowest clock pins, in the temporaries, hang on a leaf net whose driver
stands about 270 um from them. The split gave the farther half of its sinks to
a copy and left the nearer half on the far driver, which the global route
judged at 0.17 ns of slew and the routed wires at up to 0.5 ns.

Not run: ``make signoff`` on this version from a clean checkout; the flow's
stages before the ECO are those of the first version and were not rebuilt.
