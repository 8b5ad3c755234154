# vshader: vertex shader block

`vshader` is the programmable vertex shader of an automotive instrument-cluster
graphics SoC, on IHP SG13G2 at 133.3 MHz, to AEC-Q100 Grade 1 long-life rules.
It takes vertex attributes on a 128-bit stream from vertex fetch, runs a loaded
vertex program on four 32-bit s15.16 lanes with two vertices in flight, and sends
the results on a 128-bit stream to primitive assembly. A 50 MHz register port
loads the code and the constants. The block is one flat level with ten SRAMs.

![Placed vshader, 1,996 x 1,331 um core](runs/layout.png)

The picture shows the placed design: the code and constant SRAMs on the north
edge, the input buffer SRAMs on the west and the output buffer SRAMs on the east,
each pair facing a channel, with the datapath in the middle band.

## Status

The design is not signed off. It has been built at full size through detailed
placement, with its scan chains stitched, and a first clock tree has been built
on that placement. Global routing of that tree did not converge, so routing, the
GDS and a full `signoff` run have not been done yet, and every target that needs
them is still open. The clock figures below use wires estimated from placement.

| target | required | measured | run |
|---|---|---|---|
| clock, slow corner with OCV and aging | 7.5 ns, no negative slack | WNS -0.31 ns, TNS -3.77 ns at detailed placement, ideal clocks | *Runs*, derived core (runs/) |
| clock after the first tree, repaired | no negative setup or hold slack | setup -0.096 ns slow; hold +0.024 ns slow, +0.026 ns fast; estimated wires | *First clock tree* |
| SRAM paths at placement | positive slack | worst read 0.55 ns, worst write 1.71 ns | *Runs*, derived core, `scripts/sram_paths.tcl` |
| throughput, transform workload | at most 8.00 cycles a vertex | 8.00 | bench run `workload` in `signoff --only bench` |
| bench runs | all pass | 12 of 12 | `signoff --only design,bench` |
| coverage | 90% of lines and branches | passed | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (the last shown equivalent by a proof run outside the repository, see doc/verification.rst) | `signoff --only mutants` |
| starting utilization, 3:2 core | 52% | 51.9%, 1,995.84 x 1,330.56 um | `make core-size` |
| placed instances | about 32,000 planned, at most 64,000 | 56,083, planned size corrected in the specification | *Runs*, derived core |
| clock insertion delay and skew | at most 3.0 ns and 0.6 ns | 2.956 ns and 0.503 ns, estimated wires | *First clock tree* |
| clock transition | 0.5 ns at every clock pin | worst 0.493 ns slow, 0.491 ns fast, estimated wires | *First clock tree* |
| data transition | 0.9 ns | not measured on extracted wires yet | |
| clock trunks | Metal4 and Metal5 at double width and spacing | rule set on 738 trunk nets, not routed, report not run | *First clock tree* |
| static IR drop | within 2% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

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

RTL freeze has not been declared.
