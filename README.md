# vshader: vertex shader block

`vshader` is the programmable vertex shader of an automotive instrument-cluster
graphics SoC, on IHP SG13G2 at 133.3 MHz, to AEC-Q100 Grade 1 long-life rules.
It takes vertex attributes on a 128-bit stream from vertex fetch, runs a loaded
vertex program on four 32-bit s15.16 lanes with two vertices in flight, and sends
the results on a 128-bit stream to primitive assembly. A 50 MHz register port
loads the code and the constants. The block is one flat level with ten SRAMs.

![Routed vshader, 1,996 x 1,331 um core](runs/layout.png)

The picture shows the routed layout that the status table describes, with its
Metal5 wires in yellow: the code and constant SRAMs lie flat on the north edge,
and the eight buffer SRAMs stand upright in four columns at the west (input) and
east (output) edges, each pair facing a channel that opens north into the
datapath in the middle.

## Status

The design is not signed off. The table describes run v9e: the routed layout
of run v9 (the flow of commit 6c38dca, which clean rebuilds of the committed
flow reproduced pass for pass through routing) with the timing ECO of commit
83b2f42, judged by a whole `make signoff SIGNOFF_ARGS=--record` on that build.
The command ended in SIGNOFF OPEN with 27 checks passing, DRC, LVS, antenna,
parasitics, IR drop and clocks among them, and slack and electrical open. Of
the project's own checks, the trunk report and the zone check fail. Every miss
stands in `signoff/pending`. Unless a row says otherwise, the figures come from
that run (recorded in `runs/signoff.csv`) and from the project's own checks on
the same layout.

The layout is routed with no global routing overflow and the trunk rule in
force, and the flow's repairs keep 30% slew and capacitance margins. Before the
timing ECO the routed layout read setup -0.925 ns at slow. The ECO now buffers
on the extracted wires and routes its edited nets without detours (record
*Buffering and congestion in the timing ECO*). Setup at slow went from
-2.273 ns after the previous ECO to -0.700 ns, hold is met at every corner, and
no pin is over the slew or capacitance limits. The worst paths run through a
chain of ten `sg13g2_buf_1` cells that the ECO's second setup repair strung
after it had removed two such chains. Four `scan_out` ports hang on the Q nets
of their chains' last flops with no output buffer.

A later ECO (run v10c, record *Rebuffer chains and capture clocks in the timing
ECO*) removed the chains after each repair, delayed the clocks of capture flops
whose launches had slack, buffered the four `scan_out` ports and split the
over-fanout clock buffer. Its sign-off read -0.581 ns, but it broke the skew
limit (0.660 ns) and the 150 ps clock-pin slew at typical on one flop, and left
four slew and one capacitance pin over. An ECO that also bounded those clock
delays, buffered the registers on trunk nets and repaired a second time on the
extraction of its own detailed routes ran in the clean rebuild clean11 (record
*A second round of the timing ECO on extracted wires*): its first round read
-0.584 ns on its extracted routed wires, and its second round stopped on a
global router error (GRT-0183) before detailed routing. The same record shows
that the platform's Metal5 capacitance is less than half of what the extraction
gives on this layout, which every repair on estimates inherits. The flow
therefore keeps the ECO of v9e, and the table still describes v9e.

| target | required | measured | run |
|---|---|---|---|
| setup, slow corner with OCV and aging | 7.5 ns, no negative slack | -0.700 ns in `func`, 88 of 11,449 endpoints, TNS -25.93 ns; `func` +1.594 ns typical and +2.267 ns fast; `shift` +15.45 ns | whole sign-off run |
| hold, slow and fast | no negative slack | met: +0.034 ns fast, +0.159 ns typical, +0.195 ns slow, in both modes | whole sign-off run |
| data transition | 0.9 ns | met at every corner, worst 0.866 ns at slow; SRAM outputs within 64 fF (worst 58.62 fF); one clock buffer over the fanout limit (16 against 8); four `scan_out` ports without a port buffer | whole sign-off run |
| clock transition | 0.5 ns at every clock pin | worst 0.180 ns slow, 0.143 ns fast, in both modes; sign-off's 150 ps at typical met (worst 119 ps) | `make check-clock-slew` with the sign-off's parasitics; sign-off's clocks check |
| clock insertion delay and skew | at most 3.0 ns and 0.6 ns | 2.764 ns and 0.463 ns at slow | `make check-clock-latency` with the sign-off's slow parasitics; typical and fast in doc/integration.rst |
| clock trunks | Metal4 and Metal5 at double width and spacing | 753 of 796 trunk nets clean, 43 with Metal2 or Metal3 segments at 0.20 um | `make report-trunks` on the final layout |
| detailed routing | no violation | 0 router violations, 0 nets over the antenna ratio; global routing overflow 0 in the routing stage and 2 in the ECO's route of its edited nets | whole sign-off run; runs v9 and v9e |
| DRC | clean | pass, 0 markers in the kit's main deck (front end, back end, wells); the extra rules were not run | whole sign-off run |
| LVS | clean | pass, 11 of 11 items (the SRAMs as the kit's black boxes) | whole sign-off run |
| static IR drop | within 2% per rail | VDD 0.17% (2.03 mV), VSS 0.11% (1.35 mV), fed at the TopMetal2 crossings every 150 um | whole sign-off run |
| power, transform workload | reported | 54.7 mW (clock 27.2 mW, macros 4.6 mW, leakage 0.016 mW) | whole sign-off run |
| TopMetal2 spacing (TM2.bR) | no violation | pass, the block draws no TopMetal2 | `make check-tm2` on the final GDS |
| scan shift, every chain | passes | 17 of 17 checks on the final netlist | `make check-scan` on the final layout |
| four-state simulation | no control output unknown after reset | 13 of 13 checks | `make check-xprop` |
| reset recovery and removal | no negative slack at any clear pin | 1,455 timed pins in `func`, worst +2.074 ns recovery (slow) and +0.376 ns removal (fast); all 5,138 held inactive in `shift` | `make check-reset-timing` with the sign-off's parasitics (record *Reset recovery and removal*) |
| hand-off constraints | same slack as sign-off | worst setup and hold equal to sign-off's in all 12 mode and corner pairs, within 0.5 ps | `make handoff-check-sdc` on the views of run v9e (record *Hand-off constraints*) |
| hand-off timing models | port arcs within 25 ps of the netlist | fails: at the hand-off constraints' drivers and loads, where the arcs are fitted, 0 of 3,573 port paths outside 25 ps in the five views; with every output at 80 fF and every input driven by `sg13g2_buf_1`, outputs within 31 ps (hold included, early models) but inputs up to 0.21 ns off at slow, since the input constraints do not depend on the transition | `make handoff-check-model` on the views of run v9e (record *Timing model*) |
| floorplan and scan targets | pass | 107 of 107 checks on the final layout | `make check-floorplan` |
| signal nets within their zones | none joins two zones below the columns | 1 signal net (`net7308`) joins two zones; 62 clock nets do, which the plan allows | `make check-zones` |
| bench on the netlists | passes from every start | 24 of 24 runs, synthesized and final netlists | whole sign-off run |
| logic: size, structure, equivalence, RTL, crossings | pass | pass | whole sign-off run |
| throughput, transform workload | at most 8.00 cycles a vertex | 8.00 | whole sign-off run (bench run `workload`) |
| bench runs | all pass | 16 of 16 | whole sign-off run |
| coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches | whole sign-off run |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95% in control (the control survivor is proven equivalent by `make prove-scalar-tag`, outside CI, see doc/verification.rst) | whole sign-off run |
| starting utilization, 3:2 core | 52% | 51.9%, 1,995.84 x 1,330.56 um core, 2,016.00 x 1,353.24 um die | `make core-size` |
| placed instances | about 32,000 planned, at most 64,000 | 62,346 after the ECO, 960,658 um2 of standard cells; planned size corrected in the specification | whole sign-off run |

No `make signoff` from a clean checkout of the current flow has finished. Four
clean rebuilds (of commits 6c38dca, c985901, 7fee12b and ee01f19) gave exactly
the figures of run v9 at every stage they reached; two were stopped in routing
after about 2.5 to 3 hours, and the fourth, brought to a newer ECO before its
ECO stage, ended on the global router's error in that ECO after 3 hours
52 minutes (record *Sign-off from a clean checkout*), so the table comes from
the stage-by-stage build. Run v9e is v9's routed layout with the
ECO of 83b2f42 run on it, which is what `make eco` does on a clean build of
83b2f42. No release has been made.

## Using the repository

You need the installed tools of the IHP SG13G2 flow: Yosys with `read_slang`,
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus
Verilog, KLayout, Python 3 (with NumPy for the diagnostic `scripts/fit_layer_cap.py`),
GNU make, and the kit under `$PDK_ROOT`. The project's
sign-off is the installed `signoff` command, which the checks below call. The
project does not work without it.

The test command is

    make ci

It runs Verilator's lint of the RTL, the reference model's tests, the scalar unit's test, `signoff lock`,
`signoff run signoff/vshader.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement, `signoff run --early` on the placed database, the
floorplan and scan check, the four-state simulation, the scan shift simulation of
the placed netlist, and each check's proof of failure on a bad input. It ends
with a line `ci: N passed, N failed`, and takes about 20 minutes on 8 cores.

| command | what it does |
|---|---|
| `make lint` | Verilator lint of the RTL under `-Wall`, with two written waivers |
| `make model-test` | reference model and case checks |
| `make cases` | regenerates `tests/cases/` from the model |
| `make grade` | derives the grade change from the kit |
| `make synth`, `make core-size` | synthesis and the core outline from its area |
| `make floorplan`, `make place`, `make dplace` | the flow stage by stage, into `build/flow` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make sram-paths` | worst read and write slack of every SRAM at placement |
| `make cts` | the clock tree and the repair after it |
| `make route`, `make eco`, `make final` | routing, the timing ECO on the routed database, and the final database, netlist, parasitics and GDS |
| `make handoff` | the hand-off views into `build/handoff`: GDS, abstract, timing models by mode and corner, scan netlist and chain description, SPEF and stand-alone SDC by corner, the grade change and the trunk report; `make handoff-check-sdc` and `make handoff-check-model` compare the constraints and the models with sign-off and the netlist |
| `make pin-table` | the pin table of the integration notes, `doc/pins.rst`, from the final database |
| `make signoff` | the whole flow from a clean checkout, `signoff`, and the project's checks on the final layout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make check-clock-slew`, `make check-clock-latency`, `make report-trunks` | clock slew at every clock pin, insertion delay and skew, trunk layers and widths |
| `make check-xprop`, `make check-scan`, `make check-tm2` | the four-state, scan shift and TopMetal2 spacing checks |
| `make check-reset-timing` | recovery and removal at every asynchronous clear pin, both modes, every corner |
| `make check-zones` | the signal nets that join two zones below the SRAM columns (clock nets are counted only) |
| `make check-early-release`, `make prove-scalar-tag` | the single-port assertions firing on an early buffer release, and the proof of the surviving control mutant (outside CI) |
| `make image` | redraws `runs/layout.png` from the placed database |

## Documents

- `doc/specification.rst`: the specification, with the instruction set, the
  pipeline, buffers, resets, floorplan sizes and margins.
- `doc/interface.rst`: ports, registers and what happens when requests meet.
- `doc/design_review.rst`: the plan's review findings and their fixes.
- `doc/verification.rst`: the testbench's runs and what each covers.
- `doc/flow.rst`: the physical flow and its settings.
- `doc/grade_change.rst`: the derived set-up against the kit's values.
- `doc/integration.rst`: integration notes for the SoC team, with the pin table.
- `runs/`: the runs table and a record of each run that decided something.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, assembler and case generator |
| `tests/` | generated cases, the scalar unit's test and the checks' bad inputs |
| `constraints/` | the SDC for `func` and `shift`, and the derived grade change |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks |
| `scripts/` | the project's own scripts and checks |
| `signoff/` | the sign-off configuration and the specification's limits |

## RTL freeze

The RTL is frozen at commit `327cbac` ("Set TEMPS to 4 after the first placement
count"), the last commit that changed `rtl/`. The placements, clock trees and
routes since then called for no RTL change, and the core outline in
`flow/core_size.mk` is fixed from this RTL's synthesis area. A later RTL change
is an ECO, made as a patch in `eco/` with its own sign-off configuration.
