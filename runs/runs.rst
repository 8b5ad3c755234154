Runs
====

Every run below is of the full design. Slack is at the slow corner with the
grade's derates, in ``func``, with wires estimated from placement and ideal
clocks unless the stage says otherwise. Overflow is the global router's
count after its extra iterations.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - instances
     - record
   * - ``TEMPS`` 6, ripple adders
     - detailed placement
     - -1.72
     - -258.3
     - not read
     - not run
     - not run
     - 628,732
     - 58,557
     - *First placement of the full design*
   * - ``TEMPS`` 4, ripple adders
     - detailed placement
     - -1.317
     - -162.5
     - -0.67 slow, -0.28 fast, before the tree
     - not run
     - not run
     - 586,957
     - 55,193
     - *First placement of the full design*
   * - ``TEMPS`` 4, Han-Carlson adders
     - detailed placement
     - -0.24
     - -1.27
     - not read
     - not run
     - not run
     - 617,549
     - 55,792
     - *Adder mapping*
   * - derived core, 1,995.84 x 1,330.56 um
     - detailed placement
     - -0.31
     - -3.77
     - not read
     - not run
     - not run
     - 617,549
     - 56,083
     - below
   * - first clock tree
     - clock tree, global route stopped
     - -0.096
     - -0.82
     - +0.024 slow, +0.026 fast
     - not converged
     - not run
     - not read
     - not read
     - *First clock tree*
   * - flat stacks, first tree, global route again
     - global route, stopped
     - not read
     - not read
     - not read
     - 5,652 after 3 iterations, about 2,700 after 10 to 25
     - not run
     - not read
     - not read
     - *Global routing of the flat SRAM stacks*
   * - upright SRAM columns
     - global route, with overflow
     - -0.38 at detailed placement, -0.09 after the tree
     - -2.96 at detailed placement, -1.27 after the tree
     - +0.03 after the tree (own timer, slow and fast)
     - 3,641 after 20 iterations, routing capacities
     - see *Upright SRAM columns*
     - 885,346 after the tree
     - 55,946 placed, 58,102 after the tree
     - *Upright SRAM columns*
   * - ECO on the routed layout, touched nets routed again
     - ECO detailed route, stopped (DRT-1010, then 352,866 violations)
     - -2.042 extracted before the ECO
     - -400.46 extracted before the ECO
     - -0.045 slow, -0.123 fast extracted before the ECO
     - not read
     - not reached
     - not read
     - not read
     - *Timing ECO*
   * - ECO, every wire routed again from the global routes
     - ECO detailed route, 0 violations, then stopped in antenna repair (DRT-0352)
     - not read
     - not read
     - not read
     - not read
     - not reached
     - not read
     - not read
     - *Timing ECO*
   * - timing ECO, every net routed again (``make eco``)
     - GDS, whole sign-off run: SIGNOFF OPEN
     - -1.494 extracted
     - -141.3 extracted
     - +0.086 slow, -0.078 fast, both modes, extracted
     - 1,220
     - 0 router violations, 0 DRC markers (extra rules not run), 111 antenna nets
     - 911,600
     - 59,732
     - *Timing ECO*
   * - ``make signoff`` from a clean checkout, first ECO version
     - GDS, whole sign-off run: SIGNOFF OPEN
     - -1.494 extracted
     - -141.3 extracted
     - +0.086 slow, -0.078 fast, both modes, extracted
     - 1,220
     - 0 router violations, 0 DRC markers (extra rules not run), 111 antenna nets
     - 911,600
     - 59,732
     - *Sign-off from a clean checkout*
   * - timing ECO, second round on the new global routes, first run
     - GDS, whole sign-off run: SIGNOFF OPEN
     - -0.513 extracted
     - -30.45 extracted
     - +0.202 slow, -0.006 fast, both modes, extracted
     - 1,231
     - 0 router violations, 0 DRC markers (extra rules not run), 1 antenna net
     - 935,621
     - 60,728
     - *Timing ECO*
   * - timing ECO, second round with slew repair after hold
     - GDS, whole sign-off run: SIGNOFF OPEN
     - -0.416 extracted
     - -23.72 extracted
     - +0.211 slow, +0.043 fast, both modes, extracted
     - 1,231
     - 0 router violations, 0 DRC markers (extra rules not run), 0 antenna nets
     - 941,619
     - 60,971
     - *Timing ECO*
   * - zoned placement, clock tree
     - clock tree, propagated clocks on placement estimates
     - -0.96
     - -27.3
     - not read
     - not run
     - not run
     - 911,237
     - 59,194
     - *Zoned placement*
   * - zoned placement, global routing (rule off, 10 iterations)
     - global routing
     - -2.04 on global routes
     - -706.9 on global routes
     - not read
     - 519
     - not run
     - 911,237
     - 59,194
     - *Zoned placement*
   * - zoned placement, detailed routing (not finished)
     - detailed routing, iteration 6 of the router
     - not read
     - not read
     - not read
     - 519
     - 1,924 router violations after iteration 5
     - 911,237
     - 59,194
     - *Zoned placement*
   * - v6c: ties in the channels, stray buffers lifted, chains removed
     - detailed placement with zone buffers
     - -0.81
     - -375.7
     - not read
     - not run
     - not run
     - 810,743
     - 55,683
     - *Zero overflow with the trunk rule in force*
   * - v6f: band only for cells that mainly serve a channel, clock nets split by zone
     - global routing with repair, trunk rule in force
     - -0.269 on global routes
     - -2.0 on global routes
     - not read
     - 0
     - not run
     - 919,649
     - 58,968
     - *Zero overflow with the trunk rule in force*
   * - v6g: v6f's placement, plain clock tree
     - global routing with repair, trunk rule in force
     - -0.221 on global routes
     - -4.90 on global routes
     - not read
     - 0
     - not run
     - 912,101
     - 58,640
     - *Zero overflow with the trunk rule in force*
   * - v6h: v6g's tree, routing stage of 7845151 with one chain removed
     - detailed routing, pass 7 of the router (stopped)
     - -0.34 on global routes
     - -8.92 on global routes
     - not read
     - 0
     - 2,460 router violations after pass 6
     - not read
     - not read
     - *Zero overflow with the trunk rule in force*
   * - v7: committed flow of 7845151 from the floorplan
     - detailed routing, pass 5 of the router (stopped)
     - -0.48 on global routes
     - -5.82 on global routes
     - not read
     - 0
     - 3,118 router violations after pass 4
     - 912,300
     - 58,668
     - *Zero overflow with the trunk rule in force*
   * - v8a: 96d51ca with the output gap's cells moved above its mouth
     - global routing (detailed routing stopped)
     - -0.19 on global routes
     - -1.38 on global routes
     - not read
     - 0
     - not run
     - not read
     - not read
     - *Cells left in the output gap*
   * - v8b: v8a's placement, 0.15 ns setup margin after the tree and on global routes
     - detailed routing, 0 violations after pass 9, two antenna rounds
     - -0.15 on global routes; -1.408 routed (sign-off timing)
     - -0.84 on global routes; -101.1 routed
     - -0.056 fast in ``func`` (2 endpoints), shift hold between the clocks not repaired
     - 0
     - 0 markers
     - 916,932
     - 59,106
     - *Cells left in the output gap*
   * - v8b with the timing ECO of 2261dd6
     - final database and GDS; 111 nets open
     - -2.127 (sign-off timing)
     - -138.6
     - -0.004 fast, both modes
     - not read
     - not run
     - not read
     - not read
     - *Cells left in the output gap*
   * - v8c: v8b with the read capture flops held beside their selects
     - detailed routing, pass 1 (stopped)
     - -0.27 on global routes
     - -10.21 on global routes
     - not read
     - 0
     - 27,702 router violations after pass 0
     - not read
     - not read
     - *Cells left in the output gap*
   * - v9: 81179fa with 30% slew and capacitance margins in the flow's repairs (committed in 0411823)
     - detailed routing, 0 violations after pass 13, three antenna rounds
     - -0.17 on global routes; -0.925 routed (the ECO's extraction)
     - -1.19 on global routes; -48.43 routed
     - -1.128 between the clocks as shift times them, before the ECO
     - 0
     - 0 router violations
     - not read
     - not read
     - *Slew and capacitance margins in the flow's repairs*
   * - v9 with the timing ECO of 6c38dca (every trunk routed again)
     - final database and GDS, whole sign-off run
     - -2.273 (sign-off timing, 26 nets detoured by the ECO's route)
     - -96.52
     - -0.030 fast, both modes (1 endpoint)
     - 86 in the ECO's global route of the edited nets
     - 0 markers
     - 960,636
     - 62,291
     - *Slew and capacitance margins in the flow's repairs*
   * - e9b: v9's routed layout, ECO with placement estimates under the extraction and no layer cuts
     - ECO detailed routing, pass 2 (stopped)
     - -0.084 after the ECO's repair (extraction); -0.873 on its global routes
     - -0.24 after the repair
     - +0.080 fast after the repair
     - 24 in the ECO's global route, 13 nets with long guides
     - not run
     - not read
     - not read
     - *Buffering and congestion in the timing ECO*
   * - e9c: e9b with a congestion pass (wires removed round each congested gcell)
     - ECO detailed routing, pass 4 (stopped)
     - -0.080 after the repair; -0.722 on its global routes
     - -0.72 after the repair
     - +0.080 fast after the repair
     - 0 after the pass (3,556 nets freed)
     - 7,446 router violations after pass 3
     - not read
     - not read
     - *Buffering and congestion in the timing ECO*
   * - e9d / v9e: v9's routed layout with the ECO of 83b2f42 (cuts kept, congestion pass)
     - final database and GDS, whole sign-off run
     - -0.700 (sign-off timing); -0.080 after the ECO's repair
     - -25.93
     - +0.034 fast, both modes
     - 2 in the ECO's global route after two congestion passes
     - 0 markers
     - 960,658
     - 62,346
     - *Buffering and congestion in the timing ECO*
   * - v10: v9's global placement, estimates scaled by corner (1.12 slow, 0.88 fast) in every repair
     - global routing and its repair
     - -0.455 on global routes (scaled estimates)
     - -35.0 on global routes
     - +0.030 after the hold repair
     - 0
     - not run
     - not read
     - not read
     - *Corner-scaled estimates in the flow's repairs*
   * - clean9: ``make signoff`` from a clean clone of c985901
     - routing, third antenna round (stopped)
     - same as v9
     - same as v9
     - not read
     - 0
     - every routing pass as v9
     - not read
     - not read
     - *Sign-off from a clean checkout*
   * - e10b: v9's routed layout, ECO removing rebuffer chains of four or more after each repair
     - ECO detailed routing, pass 2 (stopped)
     - -0.098 after the ECO's repair (estimate); -0.383 on its global routes
     - -0.79 after the repair; -4.98 on global routes
     - +0.080 fast after the repair
     - 0 after two congestion passes
     - 3,293 router violations after pass 2
     - not read
     - not read
     - *Rebuffer chains and capture clocks in the timing ECO*
   * - grt_c: e10b with capture clocks delayed where launches have slack (1 thread)
     - ECO global route of the edited nets (stopped there)
     - +0.036 after the repair (estimate); -0.107 on its global routes
     - 0.00 after the repair; -0.39 on global routes
     - +0.080 fast after the repair
     - 0 after one congestion pass
     - not run
     - not read
     - not read
     - *Rebuffer chains and capture clocks in the timing ECO*
   * - e10c / v10c: v9's routed layout with the ECO of 98ecb34 (chains, capture clocks, port buffers, fanout twin, diodes)
     - final database and GDS, whole sign-off run
     - -0.581 (sign-off timing); +0.036 after the ECO's repair; -0.107 on its global routes; -0.585 on its routed wires before antenna repair
     - -20.16
     - +0.027 fast, both modes
     - 0 in the ECO's global route after one congestion pass
     - 0 markers
     - not read
     - not read
     - *Rebuffer chains and capture clocks in the timing ECO*
   * - e10d: the ECO of 98ecb34 run a second time on e10c's routed database
     - ECO final database (no sign-off run)
     - -0.358 on its extracted final wires; +0.094 after its repair (estimate)
     - -4.80
     - +0.011 fast in the ECO's own report
     - 6 in its global route after one congestion pass
     - 0 router violations
     - not read
     - not read
     - *Rebuffer chains and capture clocks in the timing ECO*
   * - e10e: e10c with the capture bound less 0.1 ns and leaf buffers for 39 registers on trunk nets
     - ECO detailed routing (antenna rounds not waited for)
     - -0.584 on its extracted routed wires; -0.017 after its repair (estimate)
     - -18.58
     - not read
     - 4 in its global route after two congestion passes
     - 0 router violations
     - not read
     - not read
     - *Rebuffer chains and capture clocks in the timing ECO*
   * - clean10: ``make signoff`` from a clean clone of 7fee12b, brought to 98ecb34 before its ECO
     - routing, second antenna round (stopped)
     - same as v9
     - same as v9
     - not read
     - 0
     - every routing pass as v9
     - not read
     - not read
     - *Sign-off from a clean checkout*
   * - e11a: a second ECO round on e10e's routed database, one chain removal (separate session)
     - ECO second detailed route (antenna rounds stopped)
     - -0.482 on its extracted routed wires; -0.153 after its repair (estimate)
     - -19.11
     - +0.080 fast after its repair (estimate)
     - 11 in its global route after two congestion passes
     - 0 router violations
     - not read
     - not read
     - *A second round of the timing ECO on extracted wires*
   * - clean11: ``make signoff`` from a clean clone of ee01f19, brought to 92631b5 before its ECO
     - ECO, second round's global route (GRT-0183)
     - -0.584 on the first round's extracted routed wires; -0.051 after the second round's repair (estimate)
     - -18.58; -0.31 after the second repair
     - +0.080 fast after the second repair (estimate)
     - 0 in routing, as v9; 4 in the ECO's first round, 86 in its second before the error
     - 0 router violations in routing and in the ECO's first round
     - not read
     - not read
     - *Sign-off from a clean checkout*
   * - r3: clean11's second ECO round made again from its first-round routed database (separate session, 8 threads)
     - ECO second detailed route (antenna rounds stopped)
     - -0.429 on its extracted routed wires; -0.051 after its repair (estimate)
     - -14.95
     - +0.080 fast after its repair (estimate)
     - 4 in its global route after two congestion passes
     - 0 router violations
     - not read
     - not read
     - *A second round of the timing ECO on extracted wires*
   * - g11: v9's clock tree database, routing stage with the layer capacitance fitted to e10e's extraction (4 threads)
     - detailed routing with its antenna rounds (no ECO)
     - -0.796 on its extracted routed wires (v9: -0.925); -0.210 after the repair on global routes (v9: -0.169)
     - -28.42 on its routed wires (v9: -48.43)
     - +0.030 after the repair (estimate)
     - 0
     - 0 router violations
     - not read
     - not read
     - *A second round of the timing ECO on extracted wires*
   * - e12: the one-round ECO of 3e3b12e on g11's routed layout (4 threads)
     - ECO to detailed routing (0 violations after 107 minutes), stopped in its first antenna round to free the cores
     - -0.796 on g11's extracted routed wires before the ECO; -0.011 at the end of its repair (estimate)
     - -28.42 before; -0.01 at the end of its repair (estimate)
     - +0.080 fast after its hold repair (estimate)
     - 127, then 0 after 5,949 nets were rerouted round the congested gcells
     - 0 router violations; 70 nets over the antenna ratio before antenna repair
     - not read
     - not read
     - *Sign-off from a clean checkout*
   * - clean12: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of d27c361, brought to 0c4d210 before its ECO stage (11 threads)
     - sign-off: SIGNOFF OPEN, 27 passed, slack and electrical open
     - -0.307 (43 of 11,449 endpoints); +1.549 typical, +2.247 fast; before the ECO -0.796 on the extracted routed wires
     - -5.53
     - +0.028 fast, +0.158 typical, +0.183 slow, both modes
     - 0 in the routing stage; 127, then 0 in the ECO
     - 0 router violations, 0 antenna, DRC and LVS pass
     - 967,433
     - 62,442 (175,490 fill cells besides)
     - *Sign-off from a clean checkout*
   * - probe f1: first form of the timing fix on clean12's ECO database (sizing, trunks freed, congestion pass; 4 threads)
     - timing fix, extracted
     - -0.395 (+0.011 by the repair's estimate; -0.307 before)
     - -7.30
     - +0.049 fast
     - 68, then 3 and 8 after the congestion pass (5,177 and 121 nets freed)
     - 0 router violations
     - not read
     - not read
     - *Timing fix on the ECO's routed layout*
   * - r13: the ECO of 6c27bc3 on clean12's routing database (10 threads), then ``make signoff SIGNOFF_ARGS=--record`` in its folder
     - sign-off: SIGNOFF OPEN, 27 passed, slack and electrical open
     - -0.524; -0.011 at the end of the ECO's repair (estimate)
     - -14.14
     - +0.021 at worst
     - 103, then 3 and 1 after the congestion passes
     - 0 router violations, 0 antenna, DRC and LVS pass
     - not read
     - not read
     - *Timing fix on the ECO's routed layout*
   * - r13 fix: the timing fix's final form on r13's ECO database (trunks freed, no congestion pass)
     - timing fix, extracted
     - -0.955 (+0.026 by the repair's estimate; -0.524 before)
     - -36.95
     - +0.033 fast
     - 25
     - 0 router violations, 27 slew pins over 0.9 ns
     - not read
     - not read
     - *Timing fix on the ECO's routed layout*
   * - probe h3: the timing fix with the trunks kept and open trunks routed again from their global routes, on r13's ECO database (4 threads)
     - timing fix, extracted
     - -0.696 (+0.026 by the repair's estimate; -0.524 before)
     - -25.90
     - +0.065 fast
     - 28
     - 0 router violations, 152 open trunks after the first route and 0 after the second, 10 slew pins over 0.9 ns
     - not read
     - not read
     - *Timing fix on the ECO's routed layout*
   * - clean14: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of d8ed961 (11 threads, 4 h 07 min)
     - sign-off: SIGNOFF OPEN, 27 passed, slack and electrical open
     - -0.524 (67 of 11,449 endpoints); +1.566 typical, +2.256 fast; before the ECO -0.796 on the extracted routed wires
     - -14.15
     - +0.021 fast, +0.153 typical, +0.154 slow, both modes
     - 0 in the routing stage; 103, then 3 and 1 in the ECO
     - 0 router violations, 0 antenna, DRC and LVS pass
     - 967,438
     - 62,443 (175,493 fill cells besides)
     - *Sign-off from a clean checkout*
   * - probe h4: the timing fix with electrical repair alone (no sizing turns, capture clock step or hold repair) on clean14's ECO database (8 threads)
     - timing fix, extracted
     - -0.428 (-0.524 before)
     - -11.43
     - +0.012 fast
     - 4
     - 0 router violations, 152 open trunks after the first route and 0 after the second, 0 slew pins over 0.9 ns
     - not read
     - not read
     - *Timing fix on the ECO's routed layout*
   * - clean15: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 8ab638e up to routing, then the ECO, final steps and sign-off after a stop on 609a290, whose stage inputs are the same (11 threads); the reset's assertion timed through the clear pins
     - sign-off: SIGNOFF OPEN, 27 passed, slack and electrical open
     - -1.889 (2,729 of 11,447 endpoints), from ``u_core_reset.stage2`` through a clear pin; output ports -0.924 (94 of 172); +0.958 typical, +1.862 fast; before the ECO -2.073 on the extracted routed wires
     - -1,597
     - +0.012 fast, +0.080 typical, +0.069 slow, both modes
     - 0 in the routing stage; 444, then 0 in the ECO
     - 0 router violations, 0 antenna, DRC and LVS pass
     - 1,004,628
     - 63,969 (165,186 fill cells besides)
     - *Sign-off from a clean checkout*, *Reset recovery, removal and assertion*
   * - probe p15: the flow of clean15 (a77cf0d, arcs on, no reset allowance) up to global route (4 and 3 threads), read in a scratch STA session
     - global route, estimated
     - -0.963 on the other paths (121 endpoints), -1.199 on all (2,408)
     - -34.6 on the other paths
     - not read
     - not read
     - not run
     - not read
     - 62,320
     - *Reset recovery, removal and assertion*
   * - probe clean16: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 46b39ca, reset allowance 1.80 ns and 0.85 ns (12 threads); a machine stop ended it in detailed routing
     - global route, estimated
     - -0.621 on the other paths (202 endpoints), -1.957 on all (2,515); the flow's own report -0.878
     - -26.4 on the other paths; the flow's own report -229.75
     - not read
     - not read
     - not run
     - not read
     - 61,711
     - *Reset recovery, removal and assertion*
   * - clean17: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 30f906a (12 threads, 4 h 01 min); reset assertion allowance 1.30 ns and 0.45 ns in the flow's repairs
     - sign-off: SIGNOFF OPEN, 26 passed (lock not applicable in the clone), slack and electrical open
     - -2.351 (3,079 of 11,447 endpoints), from ``u_core_reset.stage2`` through a clear pin; output ports met; paths that pass no clear pin -0.306 (77 endpoints, TNS -10.55); +1.481 typical, +2.194 fast; before the ECO -1.023 on the other paths and -2.494 through the clear pins, extracted
     - -3,268
     - -0.020 slow, -0.018 fast (1 endpoint, both modes), +0.024 typical
     - 0 in the routing stage; 227, then 0 in the ECO
     - 0 router violations, 0 antenna, DRC and LVS pass
     - 984,838
     - 63,488 (170,607 fill cells besides)
     - *Sign-off from a clean checkout*
   * - probe h5: the timing fix in probe h4's form with hold repair on clean17's ECO database (3 threads), then the final steps and the sign-off command
     - sign-off: SIGNOFF FAIL (record compared with clean15's figures), 26 passed, slack and electrical open
     - -3.126 (3,089 of 11,447 endpoints), from ``u_core_reset.stage2`` through a clear pin; paths that pass no clear pin -0.623 (96 endpoints)
     - -3,293
     - +0.051 fast
     - 59 in the fix's global route
     - 0 router violations, 0 antenna, DRC and LVS pass, 10 slew pins over 0.9 ns
     - 986,132
     - 63,566
     - *Timing fix on the ECO's routed layout*

The derived-core run is the same netlist as the one before it, placed in the
core derived again from its area. Global placement read -0.95 ns and -126.6 ns,
and detailed placement -0.31 ns and -3.77 ns. Its worst path runs from the
constant SRAM's capture flops at the north-east to the B operand flops in
the middle band, where the 2:1 select, narrowing and swizzle sit after a
wire of about 1 mm::

    -0.306 u_operand.const_row[*] -> u_operand.operand_b[*]
    -0.263 u_operand.const_row[*] -> u_operand.operand_b[*]
     0.228 vtx_ready -> u_output_buffer.vtx_data[*]

Every SRAM path has positive slack there, the worst read being 0.55 ns
(``u_const_ram``) and the worst write 1.71 ns. The floorplan check passed
all 88 of its checks, with eight chains of 642 to 643 flops. The picture
``layout.png`` is of this run.

