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
datapath in the middle. Many wires there still cross the columns.

## Status

The design is not signed off. The best routed layout is that of the second
timing ECO, made by the flow of commit 280fe3f: a whole `signoff run --record`
on it ended in SIGNOFF OPEN, with 26 checks passing (DRC, LVS and antenna among
them) and slack, electrical and clocks open. Every miss stands in
`signoff/pending`. Unless a row says otherwise, the figures below come from
that run (recorded in `runs/signoff.csv`) and from the project's own checks on
the same layout. The hand-off views of `make handoff` were built from it.

Since then the flow has changed (records *Zoned placement*, *Metal5 capacity
over the SRAMs*, *Zero overflow with the trunk rule in force* and *Cells left
in the output gap* in runs/). Each SRAM channel's logic and its flops' tie
cells are held in the channel, the cells that global placement leaves in the
gap between the output pairs go above its mouth, the global router is given
TopMetal1 without capacity so that it counts Metal5 over the SRAMs, the trunk
rule is in force during global routing, and the flow repairs again on the
global routes with 0.15 ns of setup margin. With the flow of commit 3122832
(run v8b), global routing ends with no overflow and setup at -0.15 ns (TNS
-0.84 ns) on global routes, and detailed routing reaches 0 violations after
nine passes and two antenna rounds. On that routed layout, before the timing
ECO, sign-off's layout checks all pass (DRC, LVS, antenna, routing, IR drop
0.24%), but setup reads -1.408 ns at the slow corner and 1,395 pins are over
the data slew limit, because the flow's repairs keep no slew or capacitance
margin and the routed nets carry more capacitance than their estimates. The
timing ECO on it repaired to -0.326 ns on the extracted wires, but its routed
result has 111 open nets (clock nets that its skew step edited) and reads
-2.127 ns, so it is not used, and the table still describes the second timing
ECO's layout.

| target | required | measured | run |
|---|---|---|---|
| setup, slow corner with OCV and aging | 7.5 ns, no negative slack | -0.416 ns in `func`, 181 of 11,450 endpoints, TNS -23.72 ns; `shift` +16.39 ns | timing ECO, whole sign-off run |
| hold, slow and fast | no negative slack | +0.211 ns slow, +0.169 ns typical, +0.043 ns fast, in both modes | timing ECO, whole sign-off run |
| data transition | 0.9 ns | 67 pins over at slow, worst 1.09 ns; one SRAM output over its capacitance limit (67.4 fF against 64 fF) | timing ECO, whole sign-off run |
| clock transition | 0.5 ns at every clock pin | worst 0.477 ns slow, 0.327 ns fast, in both modes; sign-off's 150 ps at typical missed on 9 of 5,138 pins (worst 287 ps) | `make check-clock-slew` with the sign-off's parasitics; sign-off's clocks check |
| clock insertion delay and skew | at most 3.0 ns and 0.6 ns | 2.785 ns and 0.511 ns | `make check-clock-latency` with the sign-off's slow parasitics |
| clock trunks | Metal4 and Metal5 at double width and spacing | 1,033 of 1,089 trunk nets clean, 56 with Metal2 or Metal3 segments at 0.20 um | `make report-trunks` on the final layout |
| detailed routing | no violation | 0 router violations, 0 nets over the antenna ratio; global routing left 1,231 overflow | timing ECO, whole sign-off run |
| DRC | clean | pass, 0 markers in the kit's main deck (front end, back end, wells); the extra rules were not run | whole sign-off run |
| LVS | clean | pass, 11 of 11 items (the SRAMs as the kit's black boxes) | whole sign-off run |
| static IR drop | within 2% per rail | VDD 0.22% (2.6 mV), VSS 0.26% (3.2 mV), fed at the TopMetal2 crossings every 150 um | whole sign-off run |
| power, transform workload | reported | 59.4 mW (clock 32.4 mW, macros 4.6 mW, leakage 0.016 mW) | whole sign-off run |
| TopMetal2 spacing (TM2.bR) | no violation | pass, the block draws no TopMetal2 | `make check-tm2` on the final GDS |
| scan shift, every chain | passes | 17 of 17 checks on the final netlist, chains of 642 and 643 flops | `make check-scan` on the final layout |
| four-state simulation | no control output unknown after reset | 13 of 13 checks | `make check-xprop` |
| reset recovery and removal | no negative slack at any clear pin | 1,455 timed pins in `func`, worst +2.965 ns recovery (slow) and +0.238 ns removal (fast); all 5,138 held inactive in `shift` | `make check-reset-timing` with the sign-off's parasitics (record *Reset recovery and removal*) |
| hand-off constraints | same slack as sign-off | worst setup and hold equal to sign-off's in all 12 mode and corner pairs, within 0.5 ps | `make handoff-check-sdc` (record *Hand-off constraints*) |
| hand-off timing models | port arcs within 25 ps of the netlist | setup arcs within 25 ps on 163 of 187 inputs and 167 of 172 outputs at `func` slow; output hold, the reset ports and `scan_out[7]` not modelled, to be timed on the netlist | `make handoff-check-model` (record *Timing model*) |
| floorplan and scan targets | pass | 107 of 107 checks on the final layout | `make check-floorplan` |
| bench on the netlists | passes from every start | 24 of 24 runs, synthesized and final netlists | whole sign-off run |
| logic: size, structure, equivalence, RTL, crossings | pass | pass | whole sign-off run |
| throughput, transform workload | at most 8.00 cycles a vertex | 8.00 | bench run `workload` |
| bench runs | all pass | 12 of 12 | whole sign-off run |
| coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches | whole sign-off run |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95% in control (the survivor is proven equivalent by `make prove-scalar-tag`, outside CI, see doc/verification.rst) | whole sign-off run |
| starting utilization, 3:2 core | 52% | 51.9%, 1,995.84 x 1,330.56 um core, 2,016.00 x 1,353.24 um die | `make core-size` |
| placed instances | about 32,000 planned, at most 64,000 | 60,971 after the ECO; planned size corrected in the specification | whole sign-off run |

`make signoff` has been run once from a clean checkout, on the first version of
the ECO (record *Sign-off from a clean checkout* in runs/): every stage was
rebuilt in 3 hours 27 minutes and gave the same figures as the stage-by-stage
build. The second version, which the table describes, was made stage by stage
in an existing build whose earlier stages are unchanged, and sign-off and the
project's checks were run on the result with the commands that `make signoff`
uses. `make signoff` of the current flow from a clean checkout has not been
run, and no release has been made.

## Using the repository

You need the installed tools of the IHP SG13G2 flow: Yosys with `read_slang`,
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus
Verilog, KLayout, Python 3, GNU make, and the kit under `$PDK_ROOT`. The project's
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
