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

The design is not signed off. The table describes run clean17: a whole
`make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 30f906a with
an empty build folder. The command ended in SIGNOFF OPEN with 26 checks
passing, DRC, LVS, antenna, parasitics, IR drop and clocks among them, and
slack and electrical open; its lock check did not apply in that clone, which
had no lock folder beside it, and `signoff lock` passes in CI. Every miss
stands in `signoff/pending`. Unless a row says otherwise, the figures come
from that run (recorded in `runs/signoff.csv`) and from the project's own
checks that the same make ran on its final layout (record *Sign-off from a
clean checkout*, section *Run clean17*, which compares it with runs clean14
and clean15).

Sign-off and the reset timing check time a reset's assertion from the
synchronizer through the clear pins. The flow's repairs judge the paths from
the core reset synchronizer against an allowance of 1.30 ns (0.45 ns at the
output ports), so that they work on the other paths (doc/flow.rst,
*Constraints*). At the slow corner the paths through the clear pins miss setup by up
to 2.351 ns: the reset reaches the clear pins through about 16 buffers in
series, 1.95 ns from the synchronizer's gate to the worst path's clear pin.
The paths that pass no clear pin miss by up to 0.306 ns. The timing fix on the
ECO's extracted routes (`make eco-fix`, outside the chain, with
`FINAL_FROM=eco_fix` for `make final` and `make signoff`) runs in the form of
probe h4 by default since commit aa49b07; run clean17's figures do not include
it. On clean17's layout that form with hold repair (probe h5) met hold and
left 10 slew pins, but sign-off read -3.126 ns of setup, -0.623 ns on the paths
that pass no clear pin (record *Timing fix on the ECO's routed layout*).

| target | required | measured | run |
|---|---|---|---|
| setup, slow corner with OCV and aging | 7.5 ns, no negative slack | fails: -2.351 ns in `func`, 3,079 of 11,447 endpoints, TNS -3,268 ns, `u_core_reset.stage2` through the clear pin of `u_operand.scale_op[1]` to `u_operand.operand_a[0]`; `func` +1.481 ns typical and +2.194 ns fast; `shift` +15.537, +17.108 and +17.862 ns | whole sign-off run clean17 |
| setup of the paths that pass no clear pin | no negative slack | fails at slow: -0.306 ns, 77 of 11,651 endpoints (output ports included), TNS -10.55 ns, worst `u_lane_w.sum_row[1]` to `u_lane_w.product[46]`; with the kit's cell Liberty -0.555 ns, 120 endpoints; typical and fast met (+1.445 and +2.164 ns) | `make report-setup-no-clear` with the sign-off's parasitics on the final layout of run clean17 |
| output ports, slow corner | no negative slack against the port budgets | met | whole sign-off run clean17 |
| reset assertion through the clear pins | no negative slack from a synchronizer | fails at slow in `func`: 6,552 endpoints, worst setup -2.550 ns (`u_operand.operand_a[0]`), hold +1.288 ns; typical +1.475 ns setup, fast met; none in `shift`, where both resets are held inactive | `make check-reset-timing` with the sign-off's parasitics, on the final layout of run clean17 |
| hold, slow and fast | no negative slack | fails by 20 ps on one path, `u_writeback.out_data[93]` to `u_out_ram_b_hi` `A_DIN[29]`: -0.020 ns slow, -0.018 ns fast, in both modes; +0.024 ns typical | whole sign-off run clean17 |
| data transition | 0.9 ns | fails at slow on 54 pins in both modes, worst 1.459 ns (`_148273_/A2`); met at typical and fast; no capacitance or fanout miss | whole sign-off run clean17 |
| clock transition | 0.5 ns at every clock pin | worst 0.416 ns slow, 0.154 ns fast, in both modes; sign-off's 150 ps at typical met (worst 88.76 ps) | `make check-clock-slew` with the sign-off's parasitics; sign-off's clocks check; run clean17 |
| clock insertion delay and skew | at most 3.0 ns and 0.6 ns | 2.816 ns and 0.423 ns at slow | `make check-clock-latency` with the sign-off's slow parasitics, run clean17; typical and fast in doc/integration.rst (run v9e) |
| clock trunks | Metal4 and Metal5 at double width and spacing | 788 of 858 trunk nets clean, 70 with Metal2 or Metal3 segments at 0.20 um | `make report-trunks` on the final layout of run clean17 |
| detailed routing | no violation | 0 router violations, 0 nets over the antenna ratio; global routing overflow 0 in the routing stage, and 227 in the ECO's route of its edited nets, 0 after its first congestion pass | whole sign-off run clean17 |
| DRC | clean | pass, 0 markers in the kit's main deck (front end, back end, wells); the extra rules were not run | whole sign-off run clean17 |
| LVS | clean | pass, 11 of 11 items (the SRAMs as the kit's black boxes; 234,095 instances, 63,835 nets, 365 ports compared) | whole sign-off run clean17 |
| static IR drop | within 2% per rail | VDD 0.24% (2.86 mV), VSS 0.30% (3.63 mV), fed at the TopMetal2 crossings every 150 um | whole sign-off run clean17 |
| power, transform workload | reported | 57.9 mW (clock 30.2 mW, macros 4.6 mW, leakage 0.017 mW) at typical | whole sign-off run clean17 |
| TopMetal2 spacing (TM2.bR) | no violation | pass, the block draws no TopMetal2 | `make check-tm2` on the final GDS of run clean17 |
| scan shift, every chain | passes | 17 of 17 checks on the final netlist | `make check-scan` on the final layout of run clean17 |
| four-state simulation | no control output unknown after reset | 13 of 13 checks | `make check-xprop`, run clean17 |
| reset recovery and removal | no negative slack at any clear pin | 1,454 timed pins in `func`, worst +2.725 ns recovery and +0.922 ns removal at slow, +0.346 ns removal at fast; all 5,137 held inactive in `shift` | `make check-reset-timing` with the sign-off's parasitics, on the final layout of run clean17 |
| hand-off constraints | same slack as sign-off | worst setup and hold equal to sign-off's in all 12 mode and corner pairs, within 0.5 ps | `make handoff-check-sdc` on the views of run clean12 (record *Hand-off constraints*) |
| hand-off timing models | port arcs within 25 ps of the netlist | fails: at the hand-off constraints' drivers and loads, where the arcs are fitted, 0 of 3,573 port paths outside 25 ps in the five views; with every output at 80 fF and every data input driven by `sg13g2_buf_1`, outputs within 30 ps (hold included, early models) but inputs up to 0.29 ns off at slow, since the input constraints do not depend on the transition | `make handoff-check-model` on the views of run clean12 (record *Timing model*) |
| floorplan and scan targets | pass | 107 of 107 checks on the final layout | `make check-floorplan`, run clean17 |
| signal nets within their zones | none joins two zones below the columns | met: no signal net does; 78 clock nets do, which the plan allows | `make check-zones` on the final layout of run clean17 |
| bench on the netlists | passes from every start | 24 of 24 runs, synthesized and final netlists | whole sign-off run clean17 |
| logic: size, structure, equivalence, RTL, crossings | pass | pass | whole sign-off run clean17 |
| throughput, transform workload | at most 8.00 cycles a vertex | 8.00 | whole sign-off run clean17 (bench run `workload`) |
| bench runs | all pass | 16 of 16 | whole sign-off run clean17 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches | whole sign-off run clean17 |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95% in control (the control survivor is proven equivalent by `make prove-scalar-tag`, outside CI, see doc/verification.rst) | whole sign-off run clean17 |
| starting utilization, 3:2 core | 52% | 51.9%, 1,995.84 x 1,330.56 um core, 2,016.00 x 1,353.24 um die | `make core-size` |
| placed instances | about 32,000 planned, at most 64,000 | 63,488 after the ECO (170,607 fill cells besides), 984,838 um2 of standard cells; planned size corrected in the specification | whole sign-off run clean17; count on its final database |

The make failed at its end, as it must while anything is open: the command
ended SIGNOFF OPEN, and of the project's checks the reset timing check and
the trunk report failed. The hand-off views were not built from this run.

## Release 1.0

Release 1.0 is the commit that adds this section, tagged `v1.0`. Its flow is
that of commit 0c4d210, rebuilt in run clean12: `make signoff` from a clean checkout, then
`make handoff-views` on its final database. **The block is not signed off.**
`signoff run --release` was not run, because slack and electrical are open.
The hand-off views are built by `make handoff` from the committed files and
are not committed; in clean12 they were:

| file | size (bytes) |
|---|---|
| `vshader.gds` | 76,070,874 |
| `vshader.lef` | 78,360 |
| `vshader.v` | 6,952,797 |
| `vshader_slow.spef`, `vshader_typical.spef`, `vshader_fast.spef` | 66,908,444, 66,921,495, 66,951,034 |
| `vshader_func_slow.sdc` and the other five of `func` and `shift` | 3,424 to 5,163 each |
| `vshader_func_slow.lib` and the other four models, each with its `_early.lib` | 283,869 to 284,447 each |
| `vshader_scan.rst`, `vshader_scan_order.txt` | 1,639, 193,721 |
| `grade_change.tcl`, `grade_change.rst` | 1,106, 2,400 |
| `vshader_trunks.txt` | 248,705 |

Figures of the release: setup -0.307 ns at slow in `func` (43 endpoints),
hold met everywhere (+0.028 ns fast), 4 slew pins at 0.971 ns against 0.9 ns
at slow, 70 of 903 trunk nets with Metal2 or Metal3 pieces, one signal net
across two zones; DRC, LVS, antenna, IR drop, clocks and every other check of
the command pass. The open items stand in `signoff/pending`.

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
| `make eco-fix` | the timing fix on the ECO's extracted routes (electrical repair and buffers for drivers over a limit), outside the chain; with `FINAL_FROM=eco_fix`, `make final` and `make signoff` take its database |
| `make handoff` | the hand-off views into `build/handoff`: GDS, abstract, timing models by mode and corner, scan netlist and chain description, SPEF and stand-alone SDC by corner, the grade change and the trunk report; `make handoff-check-sdc` and `make handoff-check-model` compare the constraints and the models with sign-off and the netlist |
| `make pin-table` | the pin table of the integration notes, `doc/pins.rst`, from the final database |
| `make signoff` | the whole flow from a clean checkout, `signoff`, and the project's checks on the final layout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make check-clock-slew`, `make check-clock-latency`, `make report-trunks` | clock slew at every clock pin, insertion delay and skew, trunk layers and widths |
| `make check-xprop`, `make check-scan`, `make check-tm2` | the four-state, scan shift and TopMetal2 spacing checks |
| `make check-reset-timing` | recovery and removal at every asynchronous clear pin, and setup and hold of the paths from each reset synchronizer through the clear pins, both modes, every corner |
| `make report-setup-no-clear` | setup in `func` at every corner of the paths that pass no clear pin, on the sign-off run's parasitics, with the platform's and the kit's cell Liberty; fails on negative slack |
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

The RTL is that of commit `8ab638e` ("Writer keeps a draw open across a HOLD
clear and set; ..."), the last commit that changed `rtl/`. An RTL change is laid
out again by the whole flow from synthesis, not patched into the routed layout.
The core outline in `flow/core_size.mk` stays fixed from the synthesis area of
commit `327cbac`.
