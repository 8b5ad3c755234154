Cells left in the output gap
============================

Detailed routing of v6h and v7 (record *Zero overflow with the trunk rule in
force*) left nearly all of its late violations in the open middle at x 1,200
to 1,400 um and y 0 to 500 um, just west of the output columns' halo, where
standard cells filled 50 x 100 um bins to 90-98%. This record finds where
those cells came from and follows the fix to detailed routing. All slack
figures are at the slow corner in ``func``.

Cause
-----

Cell fill in 100 x 100 um bins after global placement (``3_3_place_gp.odb``,
which ``sram_release.tcl`` has already legalized), rows y 100 to 500 um,
columns x 1,200 to 1,500 um. The bin at x 1,300 um holds 57 um of rows west
of the halo, so its 42-45% is a local fill of about 95%:

=========  ==========  ==========  ==========
y (um)     x 1,200     x 1,300     x 1,400
=========  ==========  ==========  ==========
400        56          42          12
300        64          43          10
200        63          42          10
100        64          45          11
=========  ==========  ==========  ==========

Before legalization the same strip (x 1,280 to 1,343 um, y 100 to 500 um)
held 835 cells at 55% fill; after it, 1,355 cells at 94%. 668 of the added
cells came from x 1,660 to 1,720 um, the gap between the output ``lo`` and
``hi`` pairs. Global placement runs without the gap blockages (with a
blockage and the regions together it diverges, GPL-0305) and had put 1,020
cells, 18,000 um2, in that gap. Their nets join each other 3,368 times, the
output channels 95 times and the ``vtx_data`` ports 41 times: they are the
vertex streamer's queue and its selects. When the blockage went in, the
legalizer moved each of them to the nearest free row at its height, which is
west of the output group, 350 um away.

Fix
---

``gap_blockages.tcl`` now moves the cells that global placement left in a gap
above the gap's mouth before the blockage goes in, in the order of their
height in the gap, each into the nearest 20 um bin above the columns that
stays within 70% fill, with macros, halos and the placement regions counted
as full. A first version moved them into a block of the gap's own width
above the mouth, and one into a 299 um square there. Both filled the rows
above the mouth to 95-104%, because the band region still held the first
40 um above the halo during legalization and the rows there were already at
about 75%.

Runs
----

v8a is the committed flow of 96d51ca with the fix, from the floorplan. v8b
is v8a's placement with a setup margin of 0.15 ns in the repairs after the
tree and on global routes (``SETUP_SLACK_MARGIN``), because on v6g and v7 the
stage's last figure read 0.16 to 0.37 ns worse than the repair's own once the
edited nets were routed. v8c is v8b with the read capture flops held beside
their buffer selects during global placement (see below).

==========================================  ===================  ===================  ===================  ===================
Step                                        v7                   v8a                  v8b                  v8c
==========================================  ===================  ===================  ===================  ===================
Detailed placement, WNS / TNS (ns)          -0.09 / -0.80        -0.06 / -0.11        as v8a               -0.13 / -0.57
After the tree, repair's own figure         -0.075 / -0.1        -0.116 / -0.7        -0.116 / -0.7        +0.102 / 0.0
Global routing overflow, trunk rule on      0                    0                    0                    0
Repair on global routes, own figure         -0.112 / -0.5        -0.161 / -0.9        -0.145 / -0.8        -0.157 / -5.8
End of the global routing stage             -0.48 / -5.82        -0.19 / -1.38        -0.15 / -0.84        -0.27 / -10.21
Wirelength of the global routes (um)        5,307,235            5,101,416            5,106,384            5,194,324
Metal2 demand (of 249,978 after the cut)    not comparable       125,914              125,445              not read
==========================================  ===================  ===================  ===================  ===================

In v7, v8a and v8b the repair on global routes stopped on a read of an input
SRAM, for example ``u_in_ram_b_lo`` to ``u_input_buffer.attribute[19]`` in v8b
(-0.15 ns). The buffer select (``sg13g2_mux2_2``) stood at the SRAM's pin at
y 234 um, and the capture flop at the channel's mouth at y 748 um, so the
select drove 0.10 pF with a 0.34 ns slew and the flop's setup took 0.43 ns.
``sram_cells.tcl`` holds the cells on an SRAM's nets beside its pins through
global placement, but the capture flops behind the selects were free inside
their channel, and their loads in the middle pulled them to the mouth. v8c
also held the flop that a held cell's output drives (256 flops, 64 in each
channel). That moved the read path's limit away (+0.102 ns after the tree),
but the repair on global routes then strung 25 ``sg13g2_buf_1`` rebuffer
cells in series on a path from ``u_writeback.slot_q[1]`` to
``u_lane_x.accumulator[2]`` (about 3.4 ns), and v8c ended the stage at
-0.27 ns.

Detailed routing of v8b
-----------------------

v8b went on to detailed routing on 7 threads (passes 0 to 9) with the
routing stage of the committed flow. Router violations after each pass:

=====  ==========  ==========  ==========
Pass   v7          v8b         v8b, antenna rounds 1 and 2
=====  ==========  ==========  ==========
0      36,830      26,157      7,357 / 346
1      18,812      8,481       1,138 / 34
2      17,266      7,549       846 / 18
3      4,756       833         196 / 0
4      3,118       109         31
5      stopped     27          0
6                  18
7                  18
8                  2
9                  0
=====  ==========  ==========  ==========

The check after routing found 285 antenna violations, then 11 after the first
repair round, and none after the second. The routing stage took 2 hours, of
which the first route took about 80 minutes and each antenna round about 20.

Sign-off of the routed layout
-----------------------------

Before the timing ECO, the routed layout was finished as ``make final`` does
(names, final report, GDS) in the base flow variant, and ``signoff run`` was
run on it for the timing checks (``--only
corners,parasitics,slack,clocks,electrical``) and the layout checks. Setup at
the slow corner in ``func`` read -1.408 ns (214 of 11,449 endpoints, TNS
-101.1 ns), against -0.15 ns on global routes, and 1,395 pins were over the
0.9 ns data slew. The worst path runs from ``u_operand.a_select_op[35]`` through
``sg13g2_buf_1`` fanout buffers and an ``sg13g2_inv_1`` that drive 101 to 205 fF
at 0.6 to 1.3 ns of slew::

    2.921  u_operand.a_select_op[35]$_DFF_PN0_/Q
    3.528  fanout10927/X   (sg13g2_buf_1, 129 fF, slew 0.668)
    4.276  fanout10924/X   (sg13g2_buf_1, 114 fF, slew 0.593)
    5.166  _146184_/Y      (sg13g2_inv_1, 102 fF, slew 0.699)
    6.388  fanout9129/X    (sg13g2_buf_1, 206 fF, slew 1.302)
   10.581  u_operand.operand_a[64]$_SDFF_PP1_/D   (required 9.173)

The same nets on placement estimates carry 83, 94, 63 and 129 fF. Over every
signal net the extracted wire capacitance is 1.05 times the placement
estimate in sum, but 1.28 to 1.46 times at the 90th percentile, and sign-off
scales it by a further 1.12 at the slow corner. The flow's repairs keep no slew
or capacitance margin, so nets that they left just under the limit on
estimates came out over it once routed. The timing ECO repairs on the
extracted wires. v9, the flow of 81179fa from the floorplan with 30% slew and
capacitance margins in the flow's repairs (``SLEW_MARGIN`` and ``CAP_MARGIN``
for the runs' environment, not committed), read -0.09 ns and -0.19 ns at
detailed placement, -0.128 ns after the tree (repair's own figure) and
-0.17 ns with TNS -1.19 ns at the end of global routing, with no overflow and
5,177,095 um of global routes. Its repair on global routes found 33 slew
violations against v8b's 13. It was stopped before detailed routing to leave
the cores to the ECO, so whether the margins hold the routed slew is not yet
known.

Own checks on the same layout: clock slew passes at every mode and corner,
insertion delay 2.862 ns passes, skew 0.711 ns fails (0.6 ns), the trunk
report lists 693 trunk nets of which 27 have a Metal2 or Metal3 segment of 10 um or more, and 9 signal nets join two
zones below the columns (net names of the repair on global routes, which runs
after the last zone step).

The layout checks of the same run (``--only
placement,macros,grid,routing,antenna,drc,lvs,ir,power``) all passed: 0 router
violations, no antenna violation, DRC 0 markers in the kit's main deck (the
extra rules not run), LVS 11 of 11, static IR drop 0.24% (2.83 mV) at worst,
and 54.3 mW on the workload (clock 27.2 mW, macros 4.6 mW). The layout has
59,106 placed cells in 916,932 um2 and 4,106,900 um of wire (Metal2 984,835,
Metal3 1,459,509, Metal4 926,590, Metal5 735,967).

Timing ECO on v8b
-----------------

The ECO (commit 81179fa) read the routed database, extracted it and read the
same figures as sign-off: setup -1.408 ns and TNS -102.19 ns at slow, 1,395
slew and 25 capacitance violations. It removed one rebuffer chain of 10
cells, repaired on the extracted wires (setup -0.326 ns, TNS -3.21 ns, 132
slew and 18 capacitance violations left, hold met with 0.08 ns at both
corners once the hold between the clocks was repaired), added 227 delay
buffers on 159 leaf nets for skew (latest ``clk`` sink at 2.862 ns), removed
the wires of 3,835 edited nets and routed them again. On the global routes of
the edited nets setup read +0.186 ns. The detailed route from the kept wires
then stopped in its fourth pass (20,527, 3,554 and 3,433 violations after
passes 0 to 2)::

    Error: _077263_ 1 pin not visited #guides = 17
    Error: checkConnectivity break, net net6133
    [ERROR DRT-0206] checkConnectivity error.

The nets named belong to cells that kept their master and place, which the
ECO took for untouched, but whose inputs the setup repair had swapped, so
their kept wires ended on the other pin. The ECO now counts a cell as changed
when any of its pins is on another net, and removes the wires of all its
nets.

The ECO was run again with that change. It removed the wires of 8,859 edited
nets, routed them from the kept wires in 27 minutes (25,177, 3,402, 2,966, 59,
1, 1 and 0 violations after passes 0 to 6) and repaired antennas in three
rounds (one net left after each of the first two, none after the third), 65
minutes in all. ``make final`` then built the database and GDS. The sign-off
timing checks on it (``--only corners,parasitics,slack,clocks,electrical``)
failed on parasitics: 111 of 60,302 loaded nets, gated clock nets among them
(``clknet_0_u_lane_w.g_accumulator[0].gated_clk``), have no or only partial
parasitics, so they are unrouted or open. Setup read -2.127 ns at slow
(197 endpoints, TNS -138.6 ns), 400 pins were over the data slew (worst
2.57 ns) and the trunk report found 135 of 920 trunk nets with Metal2 or
Metal3 segments. The open nets are clock trunks that the ECO had not edited,
whose kept wires the detailed router broke (record *Open clock trunks after
the timing ECO*), so the ECO's own figure on its repair (-0.326 ns) is not
what the layout gives. This layout is not used, and the ECO's repair alone
left setup at -0.326 ns and 132 slew pins on the extracted wires, so one ECO
round cannot close v8b either way.
