# vshader: vertex shader block

`vshader` is the programmable vertex shader of an automotive instrument-cluster
graphics SoC, on IHP SG13G2 at 133.3 MHz, to AEC-Q100 Grade 1 long-life rules.
It takes vertex attributes on a 128-bit stream from vertex fetch, runs a loaded
vertex program on four 32-bit s15.16 lanes with two vertices in flight, and sends
the results on a 128-bit stream to primitive assembly. A 50 MHz register port
loads the code and the constants. The block is one flat level with ten SRAMs.

![Placed vshader, 1,996 x 1,331 um core](runs/layout.png)

The picture shows the placed design: the code and constant SRAMs lie flat on the
north edge, and the eight buffer SRAMs stand upright in four columns at the west
(input) and east (output) edges, each pair facing a channel that opens north into
the datapath in the middle.

## Status

The design is not signed off. It has been taken at full size to a routed
layout and a GDS on the floorplan with upright SRAM columns, and `signoff` has
judged that layout once, check group by check group. Detailed routing ended
with no violation and no antenna, and the logic, layout and power checks pass,
but the first routed pass misses setup, hold and slew, because the repair after
global routing was skipped (see *Upright SRAM columns* in runs/). Every miss
stands in `signoff/pending`. Figures on estimated wires are marked so.

| target | required | measured | run |
|---|---|---|---|
| setup, slow corner with OCV and aging | 7.5 ns, no negative slack | -2.04 ns in `func`, 995 of 11,450 endpoints, extracted | first routed pass, `signoff --only timing` |
| hold, slow and fast | no negative slack | -0.11 ns `func` fast, -0.60 ns `shift` slow, extracted | first routed pass |
| data transition | 0.9 ns | 359 pins over at slow, worst 2.26 ns | first routed pass |
| clock transition | 0.5 ns at every clock pin | worst 0.447 ns slow, 0.337 ns fast, in both modes, with the sign-off's parasitics | `make check-clock-slew` on the final layout |
| clock insertion delay and skew | at most 3.0 ns and 0.6 ns | 2.785 ns and 0.689 ns (skew missed), with the sign-off's slow parasitics | `make check-clock-latency` on the final layout |
| clock trunks | Metal4 and Metal5 at double width and spacing | 615 of 651 trunk nets clean, 36 with Metal2 or Metal3 segments at 0.20 um | `make report-trunks` on the final layout |
| detailed routing | no violation | 0 violations, 0 antenna violations; global routing left 1,192 overflow | first routed pass |
| static IR drop | within 2% per rail | 0.27% (3.3 mV), fed at the TopMetal2 crossings every 150 um | `signoff --only power,ir` |
| power, transform workload | reported | 54.9 mW (clock 27.9 mW, macros 4.6 mW, leakage 0.015 mW) | `signoff --only power,ir` |
| scan shift, every chain | passes | 17 of 17 checks on the final netlist | `make check-scan` on the final layout |
| bench on the netlists | passes from every start | fails from random and all-ones starts: a vertex beat before the reset takes effect | `signoff --only gatesim` |
| logic: size, structure, equivalence, RTL, crossings | pass | pass | `signoff --only logic` |
| throughput, transform workload | at most 8.00 cycles a vertex | 8.00 | bench run `workload` in `signoff --only bench` |
| bench runs | all pass | 12 of 12 | `signoff --only design,bench` |
| coverage | 90% of lines and branches | passed | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (the last shown equivalent by a proof run outside the repository, see doc/verification.rst) | `signoff --only mutants` |
| starting utilization, 3:2 core | 52% | 51.9%, 1,995.84 x 1,330.56 um | `make core-size` |
| placed instances | about 32,000 planned, at most 64,000 | 55,946 placed, 58,102 after the tree; planned size corrected in the specification | *Upright SRAM columns* |
| LVS | clean | pass, 11 of 11 items (the SRAMs as the kit's black boxes) | `signoff --only lvs` |
| DRC | clean | no verdict yet: the front-end, back-end and well parts of the kit's deck gave 0 markers; the extra rules had run 42 minutes without ending when this was written | `signoff --only drc` |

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
| `make route`, `make final` | routing, fill cells, the final database and the GDS |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC into `build/handoff` |
| `make signoff` | the whole flow from a clean checkout, `signoff`, and the project's checks on the final layout |
| `make check-clock-slew`, `make check-clock-latency`, `make report-trunks` | clock slew at every clock pin, insertion delay and skew, trunk layers and widths |
| `make check-xprop`, `make check-scan`, `make check-tm2` | the four-state, scan shift and TopMetal2 spacing checks |
| `make image` | redraws `runs/layout.png` from the placed database |

## Documents

- `doc/specification.rst`: the specification, with the instruction set, the
  pipeline, buffers, resets, floorplan sizes and margins.
- `doc/interface.rst`: ports, registers and what happens when requests meet.
- `doc/design_review.rst`: the plan's review findings and their fixes.
- `doc/verification.rst`: the testbench's runs and what each covers.
- `doc/flow.rst`: the physical flow and its settings.
- `doc/grade_change.rst`: the derived set-up against the kit's values.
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
