Sign-off from a clean checkout
==============================

``make signoff NUM_CORES=7`` ran once on a fresh clone of the commit "Route
the block again in the timing ECO and record its whole sign-off run" (the
first version of the timing ECO), with an empty build folder. Another flow run
of 8 threads shared the 15 cores for most of the time.

Every stage ran from nothing, and the run took 3 hours 27 minutes::

    yosys: running
    synth: running
    floorplan: running
    place: running
    dplace: running
    cts: running
    route: running
    eco: running
    final: running
    SIGNOFF OPEN vshader (not signed off): 26 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
    make: *** [Makefile:198: signoff] Error 1

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 1 min
   * - floorplan
     - 1 min
   * - placement, global and detailed
     - 13 min
   * - clock tree and its repair
     - 4 min
   * - global route
     - 9 min
   * - detailed route with antenna repair
     - 96 min
   * - timing ECO
     - 57 min
   * - final steps and hand-off views
     - 8 min
   * - sign-off command
     - 19 min

The rebuilt layout gave the same figures as the stage-by-stage build that
``runs/signoff.csv`` held for that commit: setup -1.4941 ns over 433
endpoints (TNS -141.3 ns), hold -0.0784 ns at the fast corner on 5 endpoints,
262 pins over the data slew limit (worst 2.591 ns), 5 drivers over their
capacitance limit, 111 nets over the antenna ratio, 25 clock pins over 150 ps
at typical (worst 258.93 ps), and DRC and LVS clean. The build is therefore
repeatable from the committed files.

The make target then stopped, although the verdict was SIGNOFF OPEN, on
which the command exits with 0::

    tee: build/signoff/vshader.log: No such file or directory

The target copied the command's output into a log beside its output folder,
which does not exist yet in a clean build, and the failing ``tee`` failed the
pipe. The target now makes the folder first. The project's own checks
therefore did not run in this run. They ran on the same commit's stage-by-stage
layout, whose figures are in the record *Timing ECO*.

Not run from a clean checkout: the second version of the ECO, whose layout
the README's table describes.

Later clean rebuilds
--------------------

Two later runs of ``make signoff SIGNOFF_ARGS=--record`` started from a fresh
clone with an empty build folder and were stopped before their end, so that
the cores could serve the timing ECO's trials. Both rebuilt every stage they
reached with the figures of the stage-by-stage build v9.

.. list-table::
   :header-rows: 1

   * - clone of
     - threads
     - reached
     - time to there
   * - 6c38dca
     - 7, beside an 8-thread run
     - the timing ECO's detailed route
     - 4 h 18 min
   * - c985901
     - 8, beside a 6-thread ECO trial
     - routing, third antenna round
     - 2 h 49 min
   * - 7fee12b, brought to 98ecb34 before its ECO stage
     - 8, beside 6-thread ECO trials
     - routing, second antenna round
     - 2 h 28 min
   * - ee01f19, brought to 92631b5 before its ECO stage
     - 11, beside 4-thread probes
     - ECO, second round's congestion pass (stopped by a global router error)
     - 3 h 52 min

In the second, synthesis to global placement took 6 minutes, detailed
placement with its repair 21 minutes, the clock tree 8 minutes, global
routing 15 minutes and detailed routing with two antenna rounds about two
hours. Its routing passes gave the same violation counts as v9's, pass by pass
(27,123, 9,163, 8,491, 833 and on to 0, then 4,852 to 0 and 729 in the antenna
rounds), and the same global routing wirelength (5,177,095 um). No clean
``make signoff`` of the current flow has finished.

The third run started from a clone of 7fee12b. While it routed, the clone was
brought forward to 98ecb34, which changes only the timing ECO's script and the
flow document, so that its ECO stage would run the new ECO. Its stages took
the same time as the second run's within two minutes (synthesis to global
placement 5 minutes, detailed placement and repair 17, clock tree 8, global
routing 12), and its routing passes again matched v9's to the end of the
first antenna round. It was stopped in the second antenna round,
because the ECO of 98ecb34 routes in detail for 83 minutes on 6 threads
(run e10c, record *Rebuffer chains and capture clocks in the timing ECO*),
and the run could not have ended inside the working window. A clean
``make signoff`` needs about 6 hours at 8 threads beside other runs: start it
first, on most of the cores.

The fourth run (clean11) started from a clone of ee01f19, whose flow is that
of 7fee12b, with 11 threads. While it routed, the clone was brought forward to
221c88d and then to 92631b5, which change only the timing ECO's script and
the flow document, so that its ECO stage ran the ECO with a second round on
the extracted wires (record *A second round of the timing ECO on extracted
wires*). Synthesis to global placement took 5 minutes, detailed placement and
repair 18, the clock tree 7, and routing 2 hours 14 minutes (global routing
11.5 minutes, wirelength 5,177,095 um; detailed routing passes 27,123, 9,163,
8,491, 833 and on to 0, as v9). The ECO's first round gave e10e's figures
exactly (2,386 cells legalized, 7,072 edited nets, overflow 105, then 6,406
nets rerouted and overflow 4; -0.584 ns and TNS -18.58 ns on the extraction
of its detailed routes, read in the same session). Its second round ended its
repair at -0.051 ns on estimates, routed 1,526 edited nets globally with
overflow 86, and the congestion pass's global route then stopped::

    [ERROR GRT-0183] Net clknet_5_15_0_u_writeback.output_clk: heap underflow during 3D maze routing.
    Error: eco.tcl, 735 GRT-0183

67 minutes into the ECO, which ended the make. The same second round, run on
e10e's routed database in a session of its own with one chain removal (run
e11a), had routed through. The flow returned to the ECO of v9e (3590317), and
no clean ``make signoff`` of the current flow has finished.

The fifth run (clean12) started from a clone of d27c361, the first commit
whose routing stage estimates the routed wires with the layer capacitance
fitted to the extraction (``flow/layer_rc.tcl``), with 11 threads and an
empty build folder. Before its ECO stage the clone was brought forward to
0c4d210, which changes only the timing ECO's script (the one-round ECO of
3e3b12e and a shared procedure of 0c4d210), the hand-off scripts and the
documents; no stage before the ECO has any of them as an input. Its stages
took::

    start                              00:34:49
    routed database (5_route.odb)      03:17:29   2 h 43 min
      of which detailed routing with its antenna rounds 1 h 59 min,
      global routing and its repair 15 min, detailed placement and
      repair 16 min, the clock tree 8 min
    timing ECO (7_eco.odb)             05:10:04   1 h 53 min
    final database and GDS             05:15:05   5 min
    sign-off run                       05:31:49   17 min
    project checks                     05:43:52   12 min
    whole make                                    5 h 09 min

Global routing and its repair gave probe g11's figures exactly (wirelength
5,177,073 um, overflow 0, setup -0.210 ns and TNS -4.7 ns after the repair
on the global routes). The detailed router went 27,095, 9,037, 8,455, 799,
275, 102, 67, 16, 15, 15, 14, 4, 1, 1, 0; the antenna rounds found 15, 1 and
0 nets. The ECO read -0.796 ns (TNS -28.42 ns) on the extraction of the
routed wires, as g11 (v9: -0.925 ns, TNS -48.43 ns), and its figures were
those of run e12 on g11's layout pass for pass: 39 registers on trunk nets
buffered, 174 delay buffers on 124 leaf nets, 25 groups of capture flops
delayed, the repair ending at -0.011 ns on estimates with hold +0.080 ns at
fast, five scan outputs buffered, the constant clock's root split 8 of 16,
2,261 cells legalized, 6,472 edited nets, global route overflow 127 and then
0 after 5,949 nets were rerouted, and detailed routing 20,049, 3,777, 3,374,
1,062, 560, 302, 78, 33, 28, 26, 26 and 0 violations. An extraction of that
routed database before antenna repair, in a session of its own
(``adjust_rc`` 1.12 as sign-off), read -0.291 ns and TNS -5.00 ns, with the
four slew pins that sign-off later reported already over 0.9 ns; the worst path runs from
``u_operand.a_select_op[0]`` to ``u_operand.scalar_operand[0]``, 7.1 ns of
logic launched at 2.626 ns and captured at 2.364 ns.
Two antenna rounds followed (70 nets, then 1, then 0), and the ECO's own
report on the extraction of its final routes, read in the same session with
the extraction factor reset, was -0.307 ns and TNS -5.55 ns at slow, hold
+0.183 ns slow and +0.016 ns fast with the hold between the two clocks timed
as in shift, and 4 slew pins over. The sign-off run then gave::

    SIGNOFF OPEN vshader (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.30717 ns (at least 0), u_operand.a_select_op[0]$_DFF_PN0_/Q to u_operand.scalar_operand[0]$_DFF_P_/D; 43 of 11449 endpoints miss, by 5.533 ns in all
    fail slew/func/slow_1p08V_125C: 4 pins over; worst _145446_/A 0.9712 ns (at most 0.9), fanout10757/A 0.9708 ns (at most 0.9)
    PASS  lvs          11 of 11 items passed, 924 s
    PASS  drc          3 of 3 items passed, 999 s

The ECO's last report therefore equals sign-off's setup figure to the
picosecond, now that each extraction resets ``adjust_rc``. Worst slack by mode
and corner, from the sign-off run's timing files::

    mode   corner  setup (ns)  hold (ns)
    func   slow      -0.307     +0.183
    func   typ       +1.549     +0.158
    func   fast      +2.247     +0.028
    shift  slow     +15.449     +0.183
    shift  typ      +17.042     +0.158
    shift  fast     +17.812     +0.028

Run e12, the same ECO on g11's routed layout with 4 threads, gave the same
figures through its detailed routing (107 minutes there, 54 here) and was
stopped in its first antenna round, when it could no longer finish ahead of
this run.

The project's checks on the same layout, which the make ran after the
command: scan shift 17 of 17, four-state 13 of 13, clock slew worst 0.264 ns
slow and 0.158 ns fast in both modes, insertion delay 2.754 ns and skew
0.386 ns at slow, reset recovery and removal met at every timed clear pin
(worst recovery +2.062 ns slow, removal +0.366 ns fast), TopMetal2 spacing
pass, floorplan 107 of 107. Two failed, and the make failed at its end as it
should::

    833 passed, 70 failed
    check_zones: FAIL signal net net5356 has pins in zones 14 8
    signoff: the command ended SIGNOFF OPEN
    signoff: own checks failed: report-trunks check-zones

``make handoff-views`` then built the hand-off views from the same final
database (record *Timing model* for the models).

This is the first ``make signoff`` from a clean checkout that ran to its
end with the project's checks (the first clean run, at the top of this
record, stopped before them). It took 5 hours 9 minutes on 11 threads, with
run e12 on 4 threads beside it for the first 2 hours 40 minutes.

Run clean14
-----------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=11`` ran on a fresh clone of
commit d8ed961 with an empty build folder, with 4-thread jobs beside it for
part of the time (probe h3 for about 1 h 30 min, a CI run for about 25 min). Later commits change only the timing fix's
script (``make eco-fix``, outside the chain), records and documents. Its
stages ended at (from the stage stamps)::

    start                              14:47
    synthesis                          14:48
    global placement                   14:51
    detailed placement and repair      15:07
    clock tree and repair              15:14
    routed database (5_route.odb)      17:13   2 h 00 min
    timing ECO (7_eco.odb)             18:22   1 h 10 min
    final database and GDS             18:27
    sign-off run and project checks    18:55   28 min
    whole make                                 4 h 07 min

The routing stage gave clean12's figures: the detailed router went 27,095,
9,037, 8,455, 799, 275, 102, 67, 16, 15, 15, 14, 4, 1, 1 and 0 violations,
and the ECO read -0.796 ns (TNS -28.42 ns) on its extraction. The ECO, which
now moves antenna diodes outside their net's zones, moved 8 diodes after its
edits and 2 in its first antenna round, legalized 2,261 cells, removed the
wires of 5,628 edited nets, and its global route left 103 overflow, then 3
and 1 after its congestion passes (5,280 and 430 nets rerouted). Its report
on its final extraction::

    after, on the routed wires: slow setup WNS -0.524 TNS -14.14, hold WNS 0.154 TNS 0.00 ns
    after, on the routed wires: fast setup WNS 2.189 TNS 0.00, hold WNS 0.010 TNS 0.00 ns
    after, on the routed wires: 12 slew and 0 capacitance violations

These are run r13's figures, whose ECO of the same script had taken
clean12's stages up to routing by content. The sign-off run gave::

    SIGNOFF OPEN vshader (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.52401 ns (at least 0), u_operand.scale_op[1]$_DFF_PN0_/Q to u_operand.scalar_operand[0]$_DFF_P_/D; 67 of 11449 endpoints miss, by 14.15 ns in all
    fail slew/func/slow_1p08V_125C: 12 pins over; worst _145446_/A 1.072 ns (at most 0.9), fanout10757/A 1.072 ns (at most 0.9)
    PASS  lvs          11 of 11 items passed, 898 s
    PASS  drc          3 of 3 items passed, 965 s

Worst slack by mode and corner, from the sign-off run's figures::

    mode   corner  setup (ns)  hold (ns)
    func   slow      -0.524     +0.154
    func   typ       +1.566     +0.153
    func   fast      +2.256     +0.021
    shift  slow     +15.432     +0.154
    shift  typ      +17.026     +0.153
    shift  fast     +17.798     +0.021

The project's checks on the same layout: scan shift 17 of 17, four-state 13
of 13, clock slew worst 0.259 ns slow and 0.141 ns fast in both modes (the
command's typical clock-pin slew 35.3 ps), insertion delay 2.810 ns and skew
0.429 ns at slow, reset recovery and removal met at every timed clear pin
(worst recovery +2.097 ns slow, removal +0.369 ns fast), TopMetal2 spacing
pass, floorplan 107 of 107, and the zone check passing: no signal net joins
two zones below the columns. The trunk report failed, and the make failed at
its end as it should::

    838 passed, 65 failed
    check_zones: PASS
    signoff: the command ended SIGNOFF OPEN
    signoff: own checks failed: report-trunks

The hand-off views were not built from this run. The picture
``layout.png`` is of its final database (``make image`` with ``IMAGE_DB`` set
to it).

Run clean15
-----------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=11`` ran on a fresh clone of
commit 8ab638e (the draw flag that HOLD's release no longer closes, and the
timer setting ``sta_preset_clear_arcs_enabled`` at 1 in both SDCs and in the
flow's timing sessions) with an empty build folder. A stop of the machine
ended it during the timing ECO. The same make was started again in the same
clone after it was moved to commit 609a290, whose changes (the reset timing
check, its bad input, the hand-off SDC script and documents) leave every
stage input the same, so make kept synthesis to routing by content and ran
the ECO, the final steps, the sign-off command and the project's checks.
Its stages ended at (from the stage files)::

    start                              05:13
    synthesis                          05:14
    global placement                   05:17
    detailed placement and repair      05:48
    clock tree and repair              06:08
    global route                       06:22
    routed database (5_route.odb)      07:30   2 h 17 min
    stop during the ECO                about 08:06
    make started again                 09:42
    timing ECO (7_eco.odb)             10:56   1 h 14 min
    final database and GDS             10:59
    sign-off command                   11:07
    project checks                     11:13

With the clear-to-output arcs timed, the placement repair started at -8.154
ns and the ECO read -2.073 ns (TNS -1,541.6 ns) on its extraction, and -1.088
ns hold at slow. The detailed router went 28,814, 10,795, 10,106, 1,339, 398,
181, 108, 70, 51, 31, 24, 24, 2, 1, 1, 1 and 0 violations. The ECO legalized
3,785 cells, moved 4 antenna diodes, removed the wires of 9,373 of 10,723
edited nets, and its global route left 444 overflow, then 0 after its first
congestion pass (7,684 nets rerouted). Its report on its final extraction::

    after, on the routed wires: slow setup WNS -1.889 TNS -1627.19, hold WNS 0.069 TNS 0.00 ns
    after, on the routed wires: fast setup WNS 1.801 TNS 0.00, hold WNS 0.002 TNS 0.00 ns
    after, on the routed wires: 39 slew and 0 capacitance violations

The sign-off run gave::

    SIGNOFF OPEN vshader (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    fail slew/func/slow_1p08V_125C: 39 pins over; worst wire6734/A 1.41 ns (at most 0.9), _122600_/Y 1.41 ns (at most 0.9)
    fail output_setup/func/slow_1p08V_125C: -0.92441 ns (at least 0), u_core_reset.stage2$_DFF_P_/Q to vtx_data[1]; 94 of 172 endpoints miss, by 28.4 ns in all
    fail setup/func/slow_1p08V_125C: -1.8894 ns (at least 0), u_core_reset.stage2$_DFF_P_/Q to u_operand.operand_b[27]$_SDFF_PP0_/D; 2729 of 11447 endpoints miss, by 1597 ns in all
    PASS  lvs          11 of 11 items passed, 476 s
    PASS  drc          3 of 3 items passed, 476 s

Worst slack by mode and corner, from the sign-off run's figures::

    mode   corner  setup (ns)  hold (ns)
    func   slow      -1.889     +0.069
    func   typ       +0.958     +0.080
    func   fast      +1.862     +0.012
    shift  slow     +15.646     +0.069
    shift  typ      +17.176     +0.080
    shift  fast     +17.908     +0.013

In ``func`` the worst setup path and the worst output path at every corner
start at the core reset synchronizer and pass a clear pin. The record *Reset
recovery, removal and assertion* gives these paths by kind and their cause:
the reset reaches the clear pins through a buffer tree about 3.4 ns deep at
slow, so a cleared flop's output changes about 2 ns later in the cycle than a
clock launch of the same flop would. A scratch STA session (not committed) on
the sign-off database and slow parasitics, with the same SDC and the clear-to-
output arcs set to 0, left 195 endpoints under zero slack, worst -1.148 ns
(``vtx_ready`` to ``u_output_buffer.vtx_data[119]``), against clean14's
-0.524 ns at sign-off; on the reset paths the session reads up to 0.18 ns
worse than sign-off (record *Reset recovery, removal and assertion*). The flow's setup repairs had the reset paths among their worst
endpoints and could not close them; how much of the other paths' loss came
from that was not analysed.

The project's checks on the same layout: scan shift 17 of 17, four-state 13
of 13, clock slew worst 0.425 ns slow and 0.157 ns fast in both modes (the
command's typical clock-pin slew 110.83 ps), insertion delay 2.799 ns and
skew 0.400 ns at slow, TopMetal2 spacing pass, floorplan 107 of 107, and the
zone check passing (0 signal nets, 81 clock nets joining two zones below the
columns). The reset timing check failed in ``func`` at slow, on the paths
through the clear pins, and the trunk report failed::

    FAIL  func slow: negative setup slack through the clear pins; ... worst setup -2.068 ns, hold 0.279 ns
    5 passed, 1 failed
    1005 passed, 84 failed
    signoff: the command ended SIGNOFF OPEN
    signoff: own checks failed: check-reset-timing report-trunks

The reset timing check above is the version of commit 609a290, which also
counted two scan data paths from the synchronizers as paths through the
clear pins; the record *Reset recovery, removal and assertion* gives the
figures of the corrected check on the same database. A count on the final
database gives 63,969 instances besides 165,186 fill cells (229,155 in all,
as LVS compared them). The sign-off command reported 1,004,628 um2 of
standard cells and 64.39 mW on the transform workload at typical (clock
36.75 mW). The hand-off views were not built from
this run. The picture ``layout.png`` is of its final database (``make
image`` with ``IMAGE_DB`` set to it).

Run clean17
-----------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` ran on a fresh clone of commit 30f906a with an
empty build folder and nothing else running beside it for most of the time (a CI run at 3 threads
for its first 25 minutes, scratch STA sessions at 1 or 2 threads). It is the first layout with the
flow's reset assertion allowance (1.30 ns at the flops, 0.45 ns at the output ports); sign-off and
the project's checks read the project SDC, which times a reset's assertion through the clear pins
with no allowance. Its stages ended at (from the stage stamps)::

    start                              06:22
    synthesis                          06:23
    global placement                   06:24
    detailed placement and repair      06:35
    clock tree and repair              07:03
    global route                       07:14
    routed database (5_route.odb)      08:32   1 h 29 min
    timing ECO (7_eco.odb)             10:00   1 h 28 min
    final database and GDS             10:03
    sign-off command                   10:13
    project checks                     10:23
    whole make                                 4 h 01 min

The flow's own reports: the placement repair went from -6.854 ns (3,397 endpoints) to +0.002 ns; the
repair after the clock tree from -2.583 ns to -1.368 ns (worst ``vtx_data[75]``); the global route
repair from -1.287 ns to -1.250 ns, 5,226,328 um of wire. The detailed router went 26,800, 10,157,
9,758, 1,226, 401, 186, 170, 129, 99, 76, 27, 27, 3, 3 and 0 violations, then 6,290 to 0 and 908 to
0 in its antenna rounds. The scratch session of the record *Reset recovery, removal and assertion*
(section *Flow repairs and the reset assertion paths*) read, in ns with endpoints under zero:

=========  ===========================  ================  ========
Stage      other paths                  all paths         cells
=========  ===========================  ================  ========
Placement  -0.550 (87), TNS -11.5       -1.950 (2,249)    58,272
Tree       -0.330 (29), TNS -3.2        -1.686 (2,352)    61,645
Global     -0.329 (31), TNS -3.5        -1.712 (2,432)    61,816
route
=========  ===========================  ================  ========

The ECO's first extraction of the routed database (its slow parasitics, read by
``scripts/report_setup_no_clear.tcl`` and ``scripts/check_reset_timing.tcl`` on
``5_route.odb`` at slow) gave -1.023 ns on the other paths (882 endpoints, TNS -138.10 ns) with the
platform's Liberty, -1.208 ns (1,317) with the kit's, and -2.494 ns through the clear pins. The
extracted wires cost the other paths 0.7 ns against the global route's estimate. The ECO read -1.242
ns (TNS -460.02 ns) with the allowance, and -1.106 ns of hold at slow; it legalized 4,490 cells,
moved 11 antenna diodes, removed the wires of 9,404 of 10,729 edited nets, and its global route left
227 overflow, then 0 after its first congestion pass (5,412 nets rerouted). Its report on its final
extraction::

    after, on the routed wires: slow setup WNS -1.189 TNS -369.27, hold WNS -0.020 TNS -0.02 ns
    after, on the routed wires: fast setup WNS 1.677 TNS 0.00, hold WNS -0.028 TNS -0.03 ns
    after, on the routed wires: 54 slew and 0 capacitance violations

The sign-off run gave::

    SIGNOFF OPEN vshader (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    fail slew/func/slow_1p08V_125C: 54 pins over; worst _148273_/A2 1.459 ns (at most 0.9), _148319_/A2 1.458 ns (at most 0.9)
    fail setup/func/slow_1p08V_125C: -2.3506 ns (at least 0), u_core_reset.stage2$_DFF_P_/Q to u_operand.operand_a[0]$_SDFF_PP1_/D; 3079 of 11447 endpoints miss, by 3268 ns in all
    fail hold/func/slow_1p08V_125C: -0.019887 ns (at least 0), u_writeback.out_data[93]$_DFF_P_/Q to u_out_ram_b_hi.u_sram/A_DIN[29]; 1 of 11397 endpoints miss, by 0.01989 ns in all
    fail hold/func/fast_1p32V_m40C: -0.018012 ns (at least 0), u_writeback.out_data[93]$_DFF_P_/Q to u_out_ram_b_hi.u_sram/A_DIN[29]; 1 of 11397 endpoints miss, by 0.01801 ns in all
    PASS  lvs          11 of 11 items passed, 553 s
    PASS  drc          3 of 3 items passed, 556 s

The same hold miss stands in ``shift`` at slow and fast, and the slew misses in ``shift`` at slow.
The lock check did not apply, because the clone had no lock folder beside it; ``signoff lock``
passes in CI on the same limits file. The output ports met their budgets (clean15: -0.924 ns).
Worst slack by mode and corner, from the sign-off run's figures::

    mode   corner  setup (ns)  hold (ns)
    func   slow      -2.351     -0.020
    func   typ       +1.481     +0.024
    func   fast      +2.194     -0.018
    shift  slow     +15.537     -0.020
    shift  typ      +17.108     +0.024
    shift  fast     +17.862     -0.018

``make report-setup-no-clear`` in the same make (the version of commit 30f906a, which reports and
does not yet fail on negative slack) measured the paths that pass no clear pin::

    corner   liberty   endpoints  misses     worst         TNS
    slow     platform      11651      77    -0.306      -10.55
      -0.306 ns  u_lane_w.sum_row[1]$_DFF_P_/Q -> u_lane_w.product[46]$_DFF_P_/D
      -0.292 ns  u_operand.scale_op[1]$_DFF_PN0_/Q -> u_operand.operand_a[0]$_SDFF_PP1_/D
      -0.282 ns  u_operand.const_row[15]$_DFF_P_/Q -> u_operand.operand_b[50]$_SDFF_PP0_/D
    slow     kit           11651     120    -0.555      -22.10
    typical  platform      11651       0     1.445        0.00
    typical  kit           11651       0     1.371        0.00
    fast     platform      11651       0     2.164        0.00
    fast     kit           11651       0     2.108        0.00

Its endpoints are every setup endpoint of ``func``, output ports included. The project's checks on
the same layout: scan shift 17 of 17, four-state 13 of 13, clock slew worst 0.416 ns slow and 0.154
ns fast in both modes, insertion delay 2.816 ns and skew 0.423 ns at slow, TopMetal2 spacing pass,
floorplan 107 of 107, and the zone check passing (0 signal nets, 78 clock nets joining two zones
below the columns). The reset timing check failed in ``func`` at slow (worst setup through the clear
pins -2.550 ns at ``u_operand.operand_a[0]``, recovery +2.725 ns, removal +0.922 ns; typical and
fast met), and the trunk report failed with 70 of 858 trunk nets::

    788 passed, 70 failed
    signoff: the command ended SIGNOFF OPEN
    signoff: own checks failed: check-reset-timing report-trunks

A count on the final database gives 63,488 instances besides 170,607 fill cells. The sign-off
command reported 984,840 um2 of standard cells and 57.87 mW on the transform workload at typical.
``make report-setup-no-clear-bad`` on this database and its parasitics failed on both bad inputs as
it should (a path through a clear pin timed with the arcs on; no parasitics file). The hand-off
views were not built from this run. The picture ``layout.png`` is of its final database (``make
image`` with ``IMAGE_DB`` set to it).

Before and after
~~~~~~~~~~~~~~~~

Figures at slow in ``func`` unless named. Clean14 had the reset's assertion untimed, clean15 timed it
in every flow stage with no allowance, clean17 with the allowance.

=============================================  ====================  ====================  ====================
Figure                                         clean14 (d8ed961)     clean15 (8ab638e)     clean17 (30f906a)
=============================================  ====================  ====================  ====================
Setup, paths that pass no clear pin            -0.524 ns, 67 of      -1.148 ns, 195        -0.306 ns, 77 of
                                               11,449, TNS -14.15    (kit Liberty)         11,651, TNS -10.55;
                                               (sign-off)                                  kit Liberty -0.555,
                                                                                           120, TNS -22.10
Setup through the clear pins, sign-off         not timed             -1.889 ns, 2,729      -2.351 ns, 3,079,
                                                                     endpoints             TNS -3,268
Setup through the clear pins, reset check      not timed             -2.068 ns             -2.550 ns
Output ports                                   met                   -0.924 ns (94 of      met
                                                                     172)
Hold, worst of every mode and corner           +0.021 ns             +0.012 ns             -0.020 ns (1
                                                                                           endpoint)
Pins over the 0.9 ns data transition limit     12, worst 1.072 ns    39, worst 1.41 ns     54, worst 1.459 ns
Trunk nets with Metal2 or Metal3 segments      65 of 903             84 of 1,089           70 of 858
Instances (ceiling 64,000)                     62,443                63,969                63,488
Power, transform workload, typical             56.1 mW               64.4 mW               57.9 mW
=============================================  ====================  ====================  ====================

Clean14's first figure is sign-off's own setup figure, since nothing passed a clear pin then;
clean15's came from a scratch session with the kit's Liberty (its database is gone), and clean17's
from ``make report-setup-no-clear``, whose platform row is read as sign-off reads the layout. To
measure it again: ``make report-setup-no-clear RESET_DB=<final database>
RESET_SPEF=<sign-off folder>/parasitics/CORNER.spef`` after ``make signoff``, which runs it with
these defaults.

With the allowance, the other paths came out better than clean14's in worst slack and TNS and the
output ports met, but 10 more endpoints miss, the paths through the clear pins are 0.46 ns worse
than clean15's, one hold path at an SRAM data pin misses by 20 ps, and transition and the trunk
report are worse than clean14's. The layout does not meet the figures that it had to keep.

Cause of the late reset at the clear pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch STA session (not committed) on the final database with the sign-off slow parasitics and
the platform's Liberty traced the path through ``u_operand.scale_op[1]``'s clear pin, the launch of
the worst setup path:

* the synchronizer ``u_core_reset.stage2`` is clocked at 2.552 ns, the capture flop at 2.197 ns;
* its output passes the ``test_mode`` gate (``sg13g2_nand2b_2``) and then 16 buffers in series
  (``fanout*`` from the electrical repair, ``rebuffer*`` from the setup repairs, most of them
  ``sg13g2_buf_16`` driving one or two loads), 1.95 ns from the gate to the clear pin;
* the clear-to-output arc adds 0.28 ns, so the flop's output changes at 5.44 ns, against its own
  clock edge at 2.197 ns.

The reset reaches the 1,454 timed clear pins at 4.98 ns on average and 6.47 ns at the latest. The
tree is built as the electrical repair splits a high-fanout net, about two loads a level, and the
setup repairs then add buffers in series on its branches. A tree of eight loads a level would be
four levels deep. This was found after the run and is not in the flow.

Probe rt1 (scratch script, not committed) tried such a tree on clean17's ``3_place.odb`` in one STA
session with ideal clocks and placement estimates: it removed the 292 buffers between the
``test_mode`` gate and the 1,420 clear pins of the core reset and put in a tree that splits each set
of pins into eight by location, 585 buffers in four levels (``sg13g2_buf_16`` at the root,
``sg13g2_buf_8`` below), then legalized. The latest reset arrival at a clear pin fell from 3.894 ns
to 2.328 ns, but the mean only from 2.291 ns to 2.133 ns, and the worst setup slack of all paths fell
from -1.950 ns (2,249 endpoints) to -2.526 ns (2,541): the clear pins with the longest paths after
them (``u_writeback.dot_q[2]`` on the worst) had had the shortest branches of the repaired tree, and
in the even tree they wait as long as the rest. Probe rt2 (the same script) first read, at each clear
pin, the latest arrival that would leave its worst path through the pin at zero slack: the 64 most
critical pins need the reset by 0.914 ns after the synchronizer's clock edge, the 256 most critical
by 1.812 ns, while the synchronizer's clock-to-output and the ``test_mode`` gate alone took 0.868 ns
on the worst path. With those pins on a tree of their own beside the even tree, the worst slack was
-2.421 ns (64 pins) and -2.313 ns (256 pins). At placement, with ideal clocks, no buffer tree from
the one synchronizer brings the reset to these pins in time: the logic after them takes most of the
cycle.
