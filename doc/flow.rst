Physical flow
=============

The block ``vshader`` is implemented flat on IHP SG13G2 at 133.3 MHz (7.5 ns) with
OpenROAD-flow-scripts (ORFS). The ten SRAMs are the kit's macros, read as black boxes with their
LEF and their slow, typical and fast Liberty views. The project's own settings and Tcl hooks are in
``flow/``, the constraints in ``constraints/``, and the Makefile at the top runs ORFS from the
project root.

Running the flow
----------------

You run each stage with make from the project root. Every stage keeps a hash of the content of its
inputs, its upstream stage's hash included, and runs again only when that hash changes or its
product is missing. Touching a file without changing it therefore reruns nothing, and a change to a
placement hook reruns placement but not synthesis or the floorplan.

============================  ==================================================================
Target                        What it does
============================  ==================================================================
``make grade``                Derives the grade change from the kit (see *Grade change*)
``make synth``                Synthesizes ``rtl/*.sv`` and reads the functional SDC
``make core-size``            Derives the core outline from the synthesis area report
``make floorplan``            Floorplan, scan replacement, SRAM placement, rows, power grid
``make place``                Pin placement, global placement in regions, scan stitching (CI stops
                              here)
``make dplace``               Repair of slew, capacitance, fanout and setup, detailed placement,
                              zone buffers
``make check-floorplan``      Holds the placed design to the floorplan and scan targets
``make check-floorplan-bad``  Shows that the check fails on a turned SRAM and a misplaced pin
``make cts``                  Clock tree, then repair with the SDC read again
``make route``                Global and detailed routing, antenna repair, fill cells
``make eco``                  Timing ECO on the routed database (see *Timing ECO*)
``make eco-fix``              Timing fix on the ECO's routed database, outside the chain (see
                              *Timing fix*)
``make final``                Final database, netlist, parasitics and GDS of the ECO's result
                              (of the timing fix's with ``FINAL_FROM=eco_fix``)
``make handoff``              Hand-off views into ``build/handoff``
``make pin-table``            Pin table of the final database into ``doc/pins.rst``
``make signoff``              The flow, ``signoff`` and the project's checks on the final layout
``make check-zones``          Fails on a signal net that joins two zones below the SRAM columns
============================  ==================================================================

The build goes to ``build/flow`` (``FLOW_DIR``), and every run uses 8 threads (``NUM_CORES``).
``RTL_FILES`` names the sources and defaults to every file in ``rtl/``.

Settings and hooks
------------------

``flow/config.mk`` holds what every stage shares: the SRAM views, the corners (slow and fast), the
SDC and the routing layers. It includes one file of settings for each stage, and ORFS sources each
stage's hooks at the point shown below.

===========================  =====================================================  ===================================================================
File                         Read by                                                Job
===========================  =====================================================  ===================================================================
``synth.mk``                 synthesis                                              SystemVerilog through slang, area mapping, Han-Carlson adders
``floorplan.mk``             floorplan                                              Fixed core, the hooks below, removal of the mapper's buffers
``core_size.mk``             floorplan                                              Core and die outline, written by ``make core-size``
``make_tracks.tcl``          ``MAKE_TRACKS``                                        Tracks on the cells' grid, 0.48 um across and 0.42 um up
``fastroute.tcl``            ``FASTROUTE_TCL``                                      Capacity cut for placement: 65% on Metal2, 50% on Metal3, 15% above
``scan_replace.tcl``         ``POST_FLOORPLAN_TCL``                                 Every flop replaced by its scan twin
``macro_place.tcl``          ``MACRO_PLACEMENT_TCL``                                SRAMs placed by query, with their halos
``rows.tcl``                 ``TAPCELL_TCL``                                        Rows cut under the SRAMs and their halos
``pdn.tcl``                  ``PDN_TCL``                                            Core grid and SRAM grids
``pdn_finish.tcl``           ``POST_PDN_TCL``                                       Upright SRAMs' halos restored, their via stacks thinned
``sram_layout.tcl``          ``macro_place.tcl``, ``pdn.tcl``, the floorplan check  SRAM places, channels, halos and the grid's strap positions
``place.mk``                 placement                                              Density, placement modes and the placement hooks
``pin_place.tcl``            ``PRE_IO_PLACEMENT_TCL``                               Pin regions by edge, beside the SRAM columns
``place_regions.tcl``        ``PRE_GLOBAL_PLACE_SKIP_IO_TCL``                       Channel and band regions for global placement
``sram_cells.tcl``           ``PRE_GLOBAL_PLACE_TCL``                               Cells on the upright SRAMs' pins held beside them
``sram_release.tcl``         ``POST_GLOBAL_PLACE_TCL``                              Cells freed, gaps blocked, legalized in the regions, scan chains
``gap_blockages.tcl``        ``sram_release.tcl``                                   Gap cells moved above the mouth, gaps blocked
``scan_stitch.tcl``          ``sram_release.tcl``                                   Eight chains stitched by place, zone by zone
``place_repair.tcl``         ``POST_RESIZE_TCL``                                    Setup repair after placement
``detail_place_finish.tcl``  ``POST_DETAIL_PLACE_TCL``                              Zone buffers, added cells tied to VDD and VSS
``zones.tcl``                the zone scripts, the zone check                       Zones below the columns, by point, pin and net
``signal_zones.tcl``         ``zone_buffers.tcl``, ``eco.tcl``, ``eco_fix.tcl``     A buffer in a zone's mouth for a net's loads in that zone
``zone_buffers.tcl``         ``detail_place_finish.tcl``, ``post_cts.tcl``          Zone buffers, their sizing and legalization
``supply_connect.tcl``       ``detail_place_finish.tcl``, ``sram_release.tcl``      Added cells tied to VDD and VSS
``cts.mk``                   clock tree                                             Tree settings and the repair hook
``post_cts.tcl``             ``POST_CTS_TCL``                                       Root buffers, fresh SDC read, repair, zone buffers
``reset_arcs.tcl``           ``PLATFORM_TCL``, ``eco_common.tcl``                   Clear-to-output arcs timed; reset assertion allowance
``route.mk``                 global and detailed routing                            Iterations, fill cells, antenna repair, the routing hooks
``grt_layers.tcl``           ``PRE_GLOBAL_ROUTE_TCL``, ``eco_common.tcl``           Capacity cut for routing: 50%, 30%, 5%, 0; TopMetal1 in range at no capacity
``layer_rc.tcl``             ``grt_layers.tcl``                                     Layer capacitance fitted to the extraction (Metal5 2.1 times the platform's)
``grt_finish.tcl``           ``POST_GLOBAL_ROUTE_TCL``                              Trunk rule back on every trunk
``drt_layers.tcl``           ``PRE_DETAIL_ROUTE_TCL``, ``eco_common.tcl``           No global route on TopMetal1; Metal5 the top layer again
``grt_trunks.tcl``           ``grt_layers.tcl``, ``grt_finish.tcl``, ECO stages      Trunk rule on the nets above the leaf buffers
``rebuffer_chains.tcl``      ``place_repair.tcl``, ``post_cts.tcl``                 Chains of ten or more rebuffer cells removed
``cts_trunks.tcl``           ``post_cts.tcl``, ``scripts/report_trunks.tcl``        Clock nets above the leaf buffers, traced from the clock pins
``lookup.tcl``               the hooks above                                        SRAMs by wrapper, clock roots, synchronizer stages
``eco.mk``                   ``make eco``                                           Skew targets and repair margins of the ECO
``eco.tcl``                  ``make eco``                                           Timing ECO on the routed database
``eco_common.tcl``           ``eco.tcl``, ``eco_fix.tcl``                           Reading, extraction, legalization, diode moves, routing, finish
``eco_fix.mk``               ``make eco-fix``                                       Form and margins of the timing fix
``eco_fix.tcl``              ``make eco-fix``                                       Slew repair, optional sizing and hold repair on the ECO's routes
``drt_readback.tcl``         ``eco.tcl``, ``eco_fix.tcl``                           Extraction that keeps the routed wires
``eco_names.tcl``            ``make final``                                         Nets that share a buffer's name renamed before the final steps
``handoff.mk``               ``make handoff``                                       Hand-off views and their checks
===========================  =====================================================  ===================================================================

Signals route on Metal2 to Metal5. Metal1 carries the cells' pins and rails, so the flow keeps
signal wires off it to leave the pins reachable.

Synthesis maps for area (``ABC_AREA``), because the delay script gave slower logic on this kit at
this size. Both scripts add about one buffer for each logic cell, and the floorplan removes them
again (``REMOVE_ABC_BUFFERS``), so the area that sizes the core leaves them out. Adders map to
Han-Carlson trees, and Yosys's generic ABC pass is left out (``SYNTH_ARGS = -noabc``), because it
turned the trees back into ripple chains. The run record *Adder mapping* gives the figures.

Note that the flow reads the SRAM Liberty files from the kit's own library folder
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``), not from the ORFS platform. The platform's
copies give each SRAM output's capacitance limit as ``6.4e-14``, a value in farads in a file whose
unit is the picofarad, and the resizer stops on it (RSZ-0169). The kit's files give 0.064 pF.

Constraints
-----------

``constraints/vshader_func.sdc`` and ``constraints/vshader_shift.sdc`` hold the two modes. Both
source ``constraints/grade_change.tcl`` for the derates and limits, and both must be read from the
project root, as sign-off and the flow read them.

================  ==========================================  ============================
Item              Functional mode                             Shift mode
================  ==========================================  ============================
``clk``           7.5 ns, 225 ps setup and 50 ps hold margin  40 ns
``reg_clk``       20 ns, 600 ps setup and 50 ps hold margin   40 ns, same edges as ``clk``
Attribute stream  3.4 ns each way                             25% of the period
Vertex stream     3.75 ns each way, 40 fF                     25% of the period
Register port     8 ns each way on ``reg_clk``                25% of the period
Scan data         25% of the period                           25% of the period
Test controls     ``test_mode`` 0; ``scan_en`` 0 at sign-off  1 by case analysis
                  and free in the flow
Resets            7.5 ns bound into the synchronizers,        1 by case analysis
                  assertion timed through the clear pins
Crossings         7.5 ns bound, hold dropped                  timed as one clock
================  ==========================================  ============================

Every port budget counts from the mean clock arrival at the registers (``at_mean_arrival``), so
the SDC must be read again once the tree is built. ``post_cts.tcl`` does that with
``::clock_tree_built`` set, from the path in ``VSHADER_SDC``, because ORFS drops ``SDC_FILE`` after
synthesis.

The flow reads only the functional SDC, with ``scan_en`` left free. The timer then sees the scan
path into every flop beside its functional path, so hold repair covers the shift paths, which are
the shortest in the design, and setup repair times them at 7.5 ns, which is stricter than the 40 ns
of shift. Sign-off's functional mode holds ``scan_en`` at 0. ``test_mode`` is held at 0 in the
flow too, because it only bypasses the reset synchronizers and no mode changes it.

Both SDCs set ``sta_preset_clear_arcs_enabled``, so that the timer follows a cleared flop's
clear-to-output arc and times a reset's assertion from the synchronizer's clock edge through the
clear pins to the SRAM pins, clock-gate enables, flops and output ports. The SDC that ORFS writes
between stages keeps no Tcl variable, so ``reset_arcs.tcl`` sets it again in every stage
(``PLATFORM_TCL``), before the design is loaded.

These paths miss setup at slow by about 2 ns in this design, since one synchronizer reaches the
core's 1,420 cleared flops through a buffer tree (record *Reset recovery, removal and assertion*).
Timed against the clock alone they would be the worst endpoints of every repair step. So that the
repairs work on the other paths, ``reset_arcs.tcl`` gives each timing session of the flow an
allowance for them: after every ``read_sdc`` (and in the ECO stages after their SDC), the paths from
the core reset synchronizer's clock pin to ``clk`` endpoints get a maximum delay of the period plus
1.30 ns, or plus 0.45 ns to the ``vtx_*`` and ``attr_ready`` outputs. The repairs then treat such a
path as met down to -1.30 ns (-0.45 ns at the outputs) and still work on any that is later. A new
layout must not leave these paths later at sign-off than run clean15 did (-1.889 ns at a flop,
-0.924 ns at an output port); in that run the repairs' last estimate before routing read -1.316 ns,
0.57 ns short of the sign-off figure, so each allowance lies about 0.5 ns inside its miss. Apart
from the paths through the clear pins, the exceptions cover the recovery checks of the core's clear
pins, which the flow therefore repairs only below -1.30 ns, and the synchronizer's scan data path.
Hold and removal are judged without them. The SDCs that the stages write leave these exceptions out,
since the floorplan stage's ``write_sdc`` writes an exception whose pins scan replacement has
swapped with an empty list, and the next stage sets them again. Sign-off, the project's checks and
the hand-off constraints read the project SDC, which has no such exception.

The SDC picks its derates by ``SIGNOFF_ROLE``. The flow has one derate set for both of its corners,
so it takes the slow set, which is the envelope of the two. Its late clock cell derate (1.1025)
exceeds the fast corner's (1.0815) and the early derates are equal, so hold at the fast corner is
repaired at least as hard as sign-off judges it.

Floorplan
---------

The core is a 3:2 rectangle sized for 52% utilization, counting the synthesized cells without the
mapper's buffers and the ten SRAMs. ``scripts/derive_core_size.tcl`` reads the synthesis area
report, takes each cell's area from the typical Liberty and each SRAM's from its LEF, and writes
``flow/core_size.mk``. The outline is fixed once the RTL is frozen, and ``make check-floorplan``
holds the current synthesis to it within 1.5 points.

============================  ============================
Figure                        Value
============================  ============================
Logic cells without buffers   41,542 in 586,957 um2
SRAMs                         10 in 761,040 um2
Core                          1973.28 x 1315.44 um
Die margin                    10.08 um across, 11.34 um up
Utilization at the floorplan  51.9%
============================  ============================

The SRAM pins are all on the bottom edge of the master. The code and constant SRAMs lie flat in
the north corners in R0, with their pins facing south. The eight buffer SRAMs stand upright in two
groups of four columns from the core's bottom edge, the input group at the west edge and the output
group at the east edge. In each group the ``lo`` pair (lanes x and y) lies west of the ``hi`` pair
(lanes z and w), in the order of the lanes in the datapath.

=========================================  ==========================  ==================
SRAMs                                      Place                       Orientation
=========================================  ==========================  ==================
``u_code_ram``                             north edge, west end        R0
``u_const_ram``                            north edge, east end        R0
``u_in_ram_a_lo`` and ``u_in_ram_b_lo``    west group, columns 1, 2    R90 west, MXR90 east
``u_in_ram_a_hi`` and ``u_in_ram_b_hi``    west group, columns 3, 4    R90 west, MXR90 east
``u_out_ram_a_lo`` and ``u_out_ram_b_lo``  east group, columns 1, 2    R90 west, MXR90 east
``u_out_ram_a_hi`` and ``u_out_ram_b_hi``  east group, columns 3, 4    R90 west, MXR90 east
=========================================  ==========================  ==================

R90 puts the pins on the east edge and MXR90 on the west edge, both with bit 0 at the bottom, so
the A and B copies of a bit face each other across the pair's channel. Each channel is 80 um wide
and opens north into the datapath, so the capture flops and the buffer select in the channel reach
the operand stage in a straight line, and no net has to run around an SRAM. A channel, or
the 80 um gap between two pairs, widens by up to one strap pitch where that puts a TopMetal1 strap
over each SRAM's supply pins (see the power grid below). The halo is 40 um on a macro's outer edges
and 5 um on its pin edge, and the rows are cut under it, so each channel keeps rows about 70 um
long over the full height of the column. The tools read a halo in the master's frame, where the pin
edge is the bottom in every orientation.

The first floorplan of the plan stacked each pair flat at the side edges, with the channels opening
east or west toward the centre. Global routing could not finish on it: about 800 nets joined a
channel to the other channel of its group or to the datapath above it, their straight path crossed
an SRAM that blocks both vertical layers, and the router's overflow stayed near 2,700 after 25
iterations. The run record *Global routing of the flat SRAM stacks* gives the figures.

The attribute pins are on the west edge between the input group and the code SRAM, and the vertex
pins on the east edge between the output group and the constant SRAM, so each stream meets its
channels where they open. The register port, clocks, resets, test and scan pins are on the north
edge between the code and constant SRAMs, with both clocks in the middle 20 um of that gap.

Power grid
----------

The grid has Metal1 followpins and TopMetal1 straps (2.2 um wide, 75.6 um pitch) across the core,
which are the block's supply pins. Over each flat SRAM, Metal5 straps (2 um wide, 20 um pitch) cross
the macro's upright Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join the TopMetal1 straps.
The gaps between the Metal5 straps leave room for clock branches. On an upright SRAM the Metal4
pins run across the column, parallel to Metal5, so via stacks join them straight to the TopMetal1
straps above. ``VSS!`` spans the column's width and ``VDDARRAY!`` the part more than 45.5 um from
the pin edge, so ``macro_place.tcl`` places each column where a VDD strap lies over that part and a
VSS strap over the column. ``make check-floorplan`` counts the via stacks on each upright SRAM.

pdngen reads an instance's halo in the placed frame without turning it, so on an upright SRAM it
takes the 40 um outer halo for the pin edge and leaves the channels' followpins without a strap
(PDN-0179). ``pdn.tcl`` therefore narrows those halos to 5 um while the grid is built, after the
rows are cut, and ``pdn_finish.tcl`` restores them.

A strap over an upright SRAM gets a via stack on every supply bar of its net, about one every 5.6 um
along the column, and a VDD and a VSS strap side by side then leave Metal5 no track across the
column. ``pdn_finish.tcl`` keeps the stacks on every third bar of each supply pin, and on its first
and last, so signals cross the columns on Metal5 between them. Nothing of the block is on TopMetal2.

Placement
---------

Below the columns' top the SRAM columns cut the core into zones: each channel, each gap between
two pairs, and the open middle between the input and output groups. Above it the core is one open
area. A net whose pins lie in two zones below the columns' top must cross a column on Metal5 or
detour through the channel mouths, and each channel mouth has room for about 270 vertical wires in
80 um. The placement keeps every signal net inside one zone below the columns' top and as few
nets as possible in each mouth, in four steps.

#. ``place_regions.tcl`` makes each channel an exclusive region for global placement, holding the
   cells on nets that join only that channel's SRAMs, the flops next to them (read capture and
   write staging) and the tie cells of those flops, 652 cells in each input channel and 332 in
   each output channel. The cells on nets that join the SRAMs of two channels (a buffer's address
   and controls, which span its ``lo`` and ``hi`` SRAMs), and the neighbours of channel cells that
   join channel cells for at least half of their connections, go in a band region above their
   column group, 40 um above the columns' top (the halo), sized for 35% fill, about 25 cells on
   each side. Nets of more than 16 sinks tie no cell to a channel. Every other cell is free: held
   in the band, the write-back select, which feeds both the output channels' staging flops and the
   temporaries, took the write-back path east over the output columns and back (record *Metal5
   capacity over the SRAMs* and the runs table).
#. ``sram_release.tcl``, after global placement, blocks both gaps (``gap_blockages.tcl``),
   legalizes with the regions still in force, so that cells that global placement left over a
   column do not land in a channel, removes the regions and stitches the scan chains. Global
   placement runs without the gap blockages, because with a blockage and the regions together it
   diverges (GPL-0305), and it fills the output gap with the vertex streamer's queue (about 1,020
   cells that mostly join each other). Before the blockage goes in, these cells move above the
   gap's mouth, in the order of their height in the gap, each into the nearest 20 um bin that
   stays within 70% fill. Legalized from the gap itself, they went to the nearest free rows, west
   of the output columns' halo, and filled 50 x 100 um there to 95% (record *Cells left in the
   output gap*).
#. ``place_repair.tcl`` repairs setup after the electrical repair. Global placement runs without
   timing weights, because its timing mode stops on a net from the east band into an output
   channel (RSZ-2008), and without the routability mode, which gave the same slack after repair.
   Its step bound is 1.02, because at 1.05 it once diverged (GPL-0307). ``repair_timing`` can
   string dozens of single-fanout rebuffer cells on a side path and then give up on it, so
   ``rebuffer_chains.tcl`` removes every chain of ten or more after the setup repairs of
   placement and the clock tree, and the repair runs once more. Shorter chains are the repair's
   ordinary work (record *Zero overflow with the trunk rule in force*).
#. ``detail_place_finish.tcl`` runs ``signal_zones.tcl`` on the legal placement. A buffer that
   stands below the columns in a zone where it serves no pin is first lifted to the middle of its
   pins above the columns, because legalization pushes buffers of nets that pass just above a
   column down into a channel. Then each signal net with loads in a zone other than its driver's
   gets an ``sg13g2_buf_4`` in that zone's mouth, 30 um above the columns' top, which takes those
   loads. (At 3 um, legalization spread some of a mouth's buffers down into the zone below.) A
   driver above the columns keeps its largest zone. The mouth buffers are then sized by
   ``repair_design``, whose own new buffers pass through the same step, and legalized. The same
   step follows every later repair (after the clock tree and in the timing ECO), because the
   resizer places its buffers on the straight line from driver to load, and legalization moves a
   buffer that lands on a column to either side.

Scan
----

Every flop is replaced by its scan twin right after the floorplan, before the power grid, because
``scan_replace`` crashes once the grid is built. After global placement, ``scan_stitch.tcl``
stitches eight chains by place, balanced to within one flop. Each chain takes a vertical strip of
the core. Inside its strip it visits each zone below the columns as a loop, down the zone's west
half and back up its east half, and passes from zone to zone through the flops above the columns,
in bins of 20 um of x, up one bin and down the next, so that no scan net joins two zones. The
``reg_clk`` flops form the tail of the last chain behind a lockup latch (``sg13g2_dllrq_1``, reset
tied inactive), which passes the bit on the low phase of ``clk``. No chain ends on a flop that
captures straight from another clock or from a reset port, as the first stage of a synchronizer
does.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the global placement (set
``CHECK_DB`` for another database). It prints each check as it runs and exits non-zero on a miss.
It checks the outline and its aspect, the utilization from the current synthesis, each SRAM's
master, place, orientation, status and halo, the channels and the rows in them, that no row
reaches into a keep-out, the pin sides and layers, the routing and grid layers, the supply pins,
and that every flop is a scan flop in one of eight balanced chains from ``scan_in`` to
``scan_out``. ``make check-floorplan-bad`` applies ``tests/cases/misplaced_sram.tcl`` to a copy of
the placed database and requires the check to fail on it.

Clock tree
----------

``make cts`` builds the tree on the detailed placement. ``CTS_ARGS`` clusters the leaves by 8
sinks, the kit's fanout limit, places buffers every 100 um and puts ``sg13g2_buf_16`` at the root.
``post_cts.tcl`` then puts a ``sg13g2_buf_16`` at each clock pin, reads the SDC again, repairs
slew, capacitance, setup and hold, removes rebuffer chains and repairs once more, takes the repair
buffers' nets through the mouths (see *Placement*), and legalizes. It also defines the grade's
trunk rule (0.40 um width and 0.42 um spacing on Metal4 and Metal5), which ``grt_trunks.tcl`` puts
on every net above the leaf buffers for global routing (see *Routing*). ``cts_trunks.tcl`` finds
those nets by tracing from the clock pins.

Clock nets are not kept inside one zone. A tree whose nets were split by zone, with copies of the
drivers in the channel mouths, put the channels' sinks at the end of trunks down the channels:
slow-corner insertion 2.48 to 3.53 ns against 2.37 to 2.87 ns for the plain tree, and setup after
the tree -0.433 ns against -0.076 ns, on the same placement (placement estimates). About 80 clock
nets of the plain tree join two zones, and their trunks cross a column on Metal5 under the trunk
rule, as the plan allows, with no global routing overflow.

Routing
-------

``make route`` runs global routing, repair on the global routes, detailed routing with antenna
repair, and fill cells. Global routing uses capacities of its own (``grt_layers.tcl``), less cut
than those that placement judges congestion by, with signals on Metal2 to TopMetal1, TopMetal1's
capacity cut to nothing, and clock nets on Metal4 and Metal5. With Metal5 as the top layer of its
range the global router counts only 3 to 6 of the 17 Metal5 tracks of a 7.2 um gcell over an SRAM,
and none where the SRAM's ``VDD!`` bars give way to ``VDDARRAY!``, although the SRAMs have no
Metal5 shape. With TopMetal1 in the range it counts them (record *Metal5 capacity over the SRAMs*).
``drt_layers.tcl`` fails if any global route uses TopMetal1 and then sets Metal5 as the top layer
again for detailed routing. ``grt_layers.tcl`` also wraps ``global_route`` so that the stage's
later incremental routes accept overflow, since the flow passes ``-allow_congestion`` to its first
route only.

``grt_layers.tcl`` first sets each routing layer's capacitance per micron to the values in
``layer_rc.tcl``, which ``scripts/fit_layer_cap.py`` fitted to the extraction of run e10e's routed
signal nets. The platform's values give Metal5 0.086 fF/um; the extraction gives it 0.18 to
0.19 fF/um on this layout, where the nets that cross the SRAM columns run long on Metal5. Metal2
to Metal4 change by less than 10%. The repair after global routing therefore buffers those nets
for what they will extract to (probe g11 from v9's clock tree: -0.796 ns on the extracted routed
wires against v9's -0.925 ns). The timing ECO estimates its edited nets with the platform's wire
values scaled by corner, as before.

The trunk rule is in force during global routing. The router may drop it from a trunk that it
cannot route with it (GRT-0273), so ``grt_finish.tcl`` puts the rule back on every trunk after
global routing, and the detailed router widens and spaces all of them. Before that, the flow
repairs slew, capacitance, setup and hold on the global routes' parasitics, where weak gates on
long nets first show. That repair and the one after the tree keep a setup margin of 0.15 ns
(``SETUP_SLACK_MARGIN``), because the stage's last figure, once the edited nets are routed, read
0.16 to 0.37 ns worse than the repair's own. Rebuffer chains are left as that repair makes them,
because removing them there and repairing again cost 0.12 ns once the edited nets were routed. The
timing ECO removes them on the extracted wires instead. Antennas are repaired after detailed
routing only. The fill cells are
``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, without the platform's decap cells, which break
Metal1 spacing (M1.b) next to routed wires.

Timing ECO
----------

``make eco`` runs ``flow/eco.tcl`` on the routed database, in the flow variant ``eco``, with the
settings of ``flow/eco.mk``. The flow's repairs see placement estimates and global routes only. The
ECO extracts the routed wires with the kit's rules, scaled to the corners as sign-off scales them
(capacitance times 1.12 at slow and 0.88 at fast), and repairs on those parasitics.

Before it reads the extraction, the ECO estimates every net from placement, with the platform's
wire capacitance scaled to each corner in the same way. The resizer buffers a net only from such an
estimate. On the extracted parasitics alone, every buffering move of the setup repair stopped on
RSZ-0075 and the repair ended 0.12 ns worse on the v9 layout. A net that the ECO edits keeps its
estimate until it is routed.

``extract_parasitics`` rewrites every routed wire in the session as one ordered path and drops the
router's patches, and the detailed router then stops on the rewritten wires (DRT-1010). The ECO
therefore extracts through ``extract_parasitics_keeping_wires`` (``flow/drt_readback.tcl``), which
parks every wire in its net's global wire during the extraction and puts it back afterwards. The
run record *Detailed routing after extraction* gives the cause and ``make drt-readback`` shows it
on a small case.

The ECO then makes these edits, in this order:

#. Every chain of ten or more rebuffer cells that the repair on global routes left is removed
   (``rebuffer_chains.tcl``), and the nets that join the chain's driver and loads again are routed
   anew with the edited nets. One such chain of 25 ``sg13g2_buf_1`` cells took about 3.4 ns.
#. ``repair_design`` with slew and capacitance margins of ``ECO_ROUTE_MARGIN`` (20%), because the
   new nets are judged by estimate before they are routed.
#. A ``sg13g2_buf_8`` beside the driver of every net that is still over its slew or capacitance
   limit, because the resizer leaves some long routed nets over their limits.
#. A ``sg13g2_buf_16`` beside every register that the tree builder hung on a clock net that also
   drives leaf buffers, so that it has the stage its neighbours have. One such register sat 530 um
   from its driver with 268 ps of clock pin slew at typical.
#. ``sg13g2_buf_16`` delay stages in front of the sinks of every leaf net whose earliest register
   or SRAM clock pin arrives more than ``ECO_SKEW_TARGET`` (0.45 ns) ahead of the latest one, one
   stage for each ``ECO_SKEW_STEP`` (0.12 ns) that it lacks, and at most ``ECO_SKEW_MAX_STAGES``
   (2).
#. ``sg13g2_buf_16`` delay stages in front of the clock pin of every flop that misses setup by
   less than the 0.1 ns margin, where the flop's own launches have slack to give. Each flop gets as
   many whole stages (at most ``ECO_SKEW_MAX_STAGES``) as its setup lacks, its launches can give
   up and the latest ``clk`` sink less 0.1 ns leaves room for, so that insertion delay and skew stay
   as they are. The 0.1 ns is what the trunks' new routes added to the delayed flops' clocks on the
   v9 layout, where a bound at the latest sink itself made them the latest sinks and broke the skew
   limit (record *Rebuffer chains and capture clocks in the timing ECO*).
#. ``repair_timing`` for setup with a 0.1 ns margin, then for hold with a 0.08 ns margin.
#. Every chain of four or more rebuffer cells that this repair strings is removed, and the repair
   runs again, up to twice. Chains left after the third removal go with a hold repair only. The
   repair judges such a chain, whose cells stand within about 40 um of each other, within 0.1 ns
   of met, and on the extracted wires each of its ``sg13g2_buf_1`` cells costs about 0.12 ns.
#. ``repair_design`` once more, because the hold repair can put a weak delay cell in front of a
   long net.
#. A ``sg13g2_buf_4`` beside the last flop of each scan chain whose ``scan_out`` port shares the
   flop's ``Q`` net with the core's logic, so that the port has a buffer of its own.
#. A second buffer of the same size beside every clock tree buffer that drives more than the
   library's fanout limit of 8, on the same input, taking the southern half of the loads.
#. ``detailed_placement`` with every unchanged cell locked, so that only new and changed cells
   move, then the zone buffers for the new nets and another such legalization.
#. An antenna diode that stands in a zone where no other pin of its net is goes beside its net's
   nearest pin other than a diode. The diodes alone are then legalized, under hard placement
   blockages over the area below the columns' top outside that pin's zone, so that the legalizer
   cannot push a diode back into the zone it left.

Hold between ``reg_clk`` and ``clk`` is timed in the ECO, although the functional constraints drop
it. In scan shift both clock pins take the tester's edges, so the register port's held buses and
the tail of scan chain 7 need hold against ``clk``. The ECO lifts the functional mode's hold
exception between the clocks (``unset_path_exceptions``), which gives the same check, because the
clocks share their edge at time 0. The held buses then get hold buffers, which cost nothing in the
functional mode, where those paths are bounded by the 7.5 ns ``set_max_delay``.

The wires of every net that touches a new, resized or moved cell, or a cell whose pins changed
nets, are removed. The last case covers the setup repair's input swaps, which leave a cell in
place: their kept wires ended on the other pin, and the detailed router stopped on them (DRT-0206).
Every clock trunk loses its wires as well, because the detailed router left trunks open when it went
on from their kept wires (record *Open clock trunks after the timing ECO*).

A global route, with the trunk rule in force as in the routing stage, gives those nets their guides,
and the detailed router routes them and takes every other net from its kept wires. The layer cuts
of the routing stage come on top of the kept wires, so some gcells are left over capacity, and the
router would send the nets that must cross them far round. Every net with a pin within 30 um of such
a gcell therefore loses its wires too, and the global route runs again, up to twice, so that those
nets are placed together as the routing stage placed them (record *Buffering and congestion in the
timing ECO*).

No estimate sees the wires that this pass routes anew. On the v9 layout the repair ended within
0.02 ns of met on its estimates, and the extraction of its routed result read -0.584 ns, through a
``sg13g2_nor4_2`` whose rerouted net took 83 fF and 1.17 ns of slew. Nor can the global routes' own
estimate stand in, since the resizer cannot time the kept wires from global routes (RSZ-0074). A
second round of the same repairs on the extraction of the first round's routes gained 0.155 ns there
(run r3), but in the first round's session its global route stopped on GRT-0183, and it left one
flop's net at 2.30 ns of slew that no estimate showed (record *A second round of the timing ECO on
extracted wires*). The ECO makes one round.

After that the ECO repairs antennas for up to ``ECO_ANTENNA_ROUNDS`` (3) rounds, each followed by
another detailed route, and adds the fill cells. After each round's diodes are placed, any diode
that stands in a zone where no other pin of its net is moves as above, and its net loses its wires
and gets a new global route before the detailed route. On run clean12 the first antenna round put
two diodes of ``net5356``, a net that runs above the columns, into zone 14, and the zone check
failed on them.

The ECO names its buffers and their nets with different prefixes. An earlier ECO named both from
one counter, so that a net could share its name with a buffer, and ``make final`` still renames
every such net (``eco_names.tcl``), because a parasitics reader takes a shared name's internal
nodes for pins of the buffer, and Yosys stops reading the netlist. The run record *Timing ECO*
gives the figures of the earlier versions.

Timing fix
----------

``make eco-fix`` runs ``flow/eco_fix.tcl`` on the ECO's routed database, in the same flow variant,
with the settings of ``flow/eco.mk`` and ``flow/eco_fix.mk``, and writes ``7_eco_fix.odb``. It is
not in the chain that ``make final`` and ``make signoff`` follow unless ``FINAL_FROM=eco_fix`` is
given to them, which takes the final steps from its database. It shares the ECO's reading,
extraction, legalization, routing and finishing steps (``flow/eco_common.tcl``).

The stage repairs what the extraction of the ECO's final routes still shows:

#. ``repair_design`` with the ECO's 20% slew and capacitance margins. In a session that starts from
   a routed database, the first cell that ``repair_timing`` resized otherwise stopped the session
   in the global router's callback (``GlobalRouter::addDirtyNet``).
#. Only if set in ``flow/eco_fix.mk`` or on make's command line (all off by default):
   ``ECO_FIX_TURNS`` turns of a ``sg13g2_buf_8`` beside every driver on a setup path within the
   0.1 ns margin whose output slew is over ``ECO_FIX_DRIVER_SLEW`` (0.5 ns), then
   ``repair_timing`` for setup that only sizes cells up and swaps pins; the ECO's capture clock
   delays (``ECO_FIX_CAPTURE_DELAYS=1``); hold repair with the 0.08 ns margin (``ECO_FIX_HOLD=1``).
#. The ECO's buffers for drivers still over a limit.
#. Legalization of the changed cells alone, the ECO's diode moves and the zone buffers.

The nets of the changed cells lose their wires and get one global route, without the ECO's
congestion pass, and the detailed router goes on from every other net's kept wires, the clock
trunks' included. The routed result is extracted and searched for open nets
(``scripts/spef_opens.py``): a net is open when the resistors of its section in the parasitics do
not join all its pins. An open net loses its wires and is routed again in detail from the global
route that the database keeps for it, up to three times, after the first route and after each
antenna round, and the stage fails if a net is still open then or in its final extraction.
``make check-spef-opens-bad`` shows the search finding the open net in a hand-written case. Fill
and the final extraction follow as in the ECO.

Four forms of the stage were tried on the ECO's layouts (record *Timing fix on the ECO's routed
layout*). Three, with the sizing turns, capture clock delays and hold repair, ended worse than their
input:

* probe f1, trunks freed and the ECO's congestion pass, on clean12's layout: +0.011 ns by
  estimate, -0.395 ns extracted (-0.307 ns before);
* run r13, trunks freed, no congestion pass: +0.026 ns by estimate, -0.955 ns extracted with 27
  slew pins (-0.524 ns and 12 before); ``fanout13317`` (a ``sg13g2_buf_2``) came to drive 455 fF;
* probe h3, the form above, on r13's layout: +0.026 ns by estimate; the detailed route left 152
  trunks open, one more route from their global routes closed them all, and the result read
  -0.696 ns with 10 slew pins. 91 of the nets routed anew had grown by over 10 fF against the
  ECO's extraction, up to 155 fF.

As in the ECO, the nets routed anew through a full layout take longer ways than any estimate
sees. The fourth form, the stage's default (probe h4: electrical repair and the buffers for
drivers over a limit, 47 changed cells), read -0.428 ns with no slew pin over the limit on
clean14's ECO layout, against -0.524 ns and 12 before. On clean17's ECO layout, with hold repair
(probe h5), it met hold and left 10 slew pins against 54, but sign-off read -3.126 ns of setup
against -2.351 ns.

Hand-off
--------

``make handoff`` builds the views that chip integration receives, all from the final database
that sign-off judges, into ``build/handoff`` (``HANDOFF_DIR``). ``make handoff-views`` builds the
same views without the ``final`` prerequisite, so you can renew them without touching the flow.
Scratch files go to ``build/handoff_work`` (``HANDOFF_WORK``). The recipes are in
``flow/handoff.mk``, and every tool run uses 4 threads (``HANDOFF_THREADS``).

==============================  ==================================================================
File                            Content
==============================  ==================================================================
``vshader.gds``                 The layout, the flow's ``6_final.gds``
``vshader.lef``                 Abstract: pins, supply straps, obstructions
``vshader.v``                   Final netlist with the scan chains and the antenna diodes
``vshader_CORNER.spef``         Routed parasitics at slow, typical and fast
``vshader_MODE_CORNER.sdc``     Stand-alone constraints of ``func`` and ``shift`` at each corner
``vshader_MODE_CORNER.lib``     Timing model: ``func`` at slow, typical and fast, ``shift`` at
                                slow and fast, for late analysis
``vshader_*_early.lib``         The same with each clock-to-output arc at its earliest path, for
                                early analysis
``vshader_scan.rst``            The eight chains, the lockup latch and the test controls by mode
``vshader_scan_order.txt``      Every chain's flops in shift order
``grade_change.tcl``, ``.rst``  The derived grade change, derived again and compared
``vshader_trunks.txt``          Trunk report of the final layout
==============================  ==================================================================

The parasitics are extracted the way the timing ECO extracts them: the kit's rules, which are
nominal, give the typical file, and ``adjust_rc`` scales the capacitance by 1.12 for slow and 0.88
for fast. The script first sets the cut resistances back to the kit's technology LEF, because the
database holds the platform's 2 ohm estimate for every via.

The constraints are generated by ``scripts/handoff_sdc.tcl``, which reads the project SDC with the
layout and one corner's parasitics, as sign-off reads it, and writes each constraint out with its
values. Each port delay names, as ``-reference_pin``, the register clock pin that the sign-off
helper picks as nearest to the mean clock arrival at that corner, so there is one file for each
mode and corner. The comments of the project SDC that stand above a constraint are kept, so every
exception keeps its reason. ``make handoff-check-sdc`` reads each file into OpenSTA with the
hand-off netlist and parasitics alone, and requires the worst setup and hold slack to equal
sign-off's within 1 ps. Set ``HANDOFF_SIGNOFF`` to the output folder of sign-off's run of the same
layout.

Each timing model is written in a session of its own with one corner loaded, because with several
corners loaded the fast view gets the slow delays and hides hold misses. ``write_timing_model``
leaves out ``set_timing_derate``, counts a port's driving cell into the port's arcs (which a top
adds again), turns the reset ports' ``set_max_delay -ignore_clock_latency`` bound into a setup arc
with the clock latency as credit, and gives each output one delay table, from the latest path. So
``scripts/handoff_liberty.tcl`` writes the model without derates and driving cells,
``scripts/handoff_context.tcl`` times every port path in the hand-off context (port delays at the
clock ports, derates, driving cells) once on the netlist and once on that model, and
``scripts/handoff_model_fit.py`` moves each table by the difference, into the model and into an
early model whose clock-to-output tables hold the earliest paths. At the hand-off constraints'
drivers and loads the models then match the netlist by construction. ``make handoff-check-model``
compares the models with the netlist on every port path there and at a second point, every output
at 80 fF and every data input driven by ``sg13g2_buf_1``, where the tables and the scalar input
constraints must carry the timing themselves. The run record *Timing model* gives the figures.

The netlist is written from the final database with every cell but the fillers. Note that it
keeps the 501 antenna diodes, which the flow's ``6_final.v`` leaves out, because the parasitics
hold the diodes' pins and the diodes load their nets. Without them the worst setup slack of scan
shift at the slow corner came out 4.5 ps better than sign-off's.

The abstract is OpenROAD's, with one obstruction for each layer that the block uses (Metal1 to
Metal5 and TopMetal1) cut back around every pin by the layer's spacing. TopMetal2 stays free for
the chip. The script checks that every signal pin lies on the edge that the floorplan gives it and
on a signal layer, and that the supplies are the TopMetal1 straps. The scan chains are traced on
the netlist from each ``scan_in`` port through the scan inputs to ``scan_out``, and the trace fails
unless all eight chains end on their own port and hold every scan flop. ``make handoff-bad`` shows
that the model fit, the pin check, the constraint comparison and the scan trace fail on bad
inputs.

Results
-------

The runs table in ``runs/`` gives every run's figures, and each run that decided something has a
record there. The current flow, in the run named *derived core* in that table, gave 42,856 logic
cells and 5,137 flops at synthesis, 56,083 placed instances at 59% utilization, and a slow-corner
WNS of -0.31 ns and TNS of -3.77 ns at detailed placement with ideal clocks. Of those instances,
4,262 are tie cells, because every flop of the kit has a reset pin and a flop without a reset gets
its own tie, and about 9,300 are buffers that bring nets within the fanout limit of 8. The clock
tree's figures are in the record *First clock tree*.

The routed layout after the timing ECO, judged by a whole sign-off run, is described in the run
record *Timing ECO*: setup -0.416 ns at the slow corner over 181 endpoints, hold met, 67 pins over
the data slew limit, no antenna violation, and DRC, LVS, IR drop and the logic checks clean.
