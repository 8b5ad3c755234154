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
