# Steps shared by the timing ECO stages

# Sourced at the top of flow/eco.tcl and flow/eco_fix.tcl. It reads ECO_INPUT_DB with the functional
# constraints and defines the extraction, report, legalization, routing and finishing steps. Each
# stage names its files after ECO_OUTPUT_DB.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set work_dir [file dirname $::env(ECO_OUTPUT_DB)]
set stem [file rootname [file tail $::env(ECO_OUTPUT_DB)]]
set started [clock seconds]

proc eco_log {text} {
    set minutes [expr {([clock seconds] - $::started) / 60.0}]
    puts [format "ECO %s %6.1f min: %s" $::stem $minutes $text]
}

# Read the routed design and the functional constraints
read_db $::env(ECO_INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Scale the estimates' capacitance by corner as the extraction is scaled
# The edited nets are judged by estimate until they are routed. The platform's values are nominal,
# and sign-off's extraction is 1.12 times nominal at the slow corner and 0.88 times at the fast one.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled_layers 0
while {[gets $rc_file line] >= 0} {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        foreach {corner scale} {slow 1.12 fast 0.88} {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        incr scaled_layers
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
        foreach {corner scale} {slow 1.12 fast 0.88} {
            set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
}
close $rc_file
if {$scaled_layers < 5} {
    error "scaled $scaled_layers layers of [file tail $::env(PLATFORM_DIR)]/setRC.tcl, expected Metal1 to Metal5"
}

set_dont_use $::env(DONT_USE_CELLS)
cd $::env(PROJECT_DIR)
set ::clock_tree_built 1
source constraints/vshader_func.sdc
set_propagated_clock [all_clocks]
source constraints/grade_change.tcl
source flow/cts_trunks.tcl
source $::env(FASTROUTE_TCL)
source flow/grt_layers.tcl
source flow/drt_readback.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_log "read [file tail $::env(ECO_INPUT_DB)] with the functional constraints"

# Time hold between the two clocks as scan shift does
# In shift both clock pins take the tester's edges, so the register port's held buses and the tail
# of scan chain 7 need hold against clk. The functional mode drops hold between the clocks, which
# are asynchronous there. Lifting that exception gives the same check here: the clocks share their
# edge at time 0, and nothing else of the functional constraints bears on hold.
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Judge the reset assertion paths against the flow's allowance (flow/reset_arcs.tcl)
# It is set after the exceptions above are lifted, so that unset_path_exceptions does not meet its
# long pin lists.
source flow/reset_arcs.tcl
reset_aim_apply

# Extract the routed wires at each corner
# The kit's extraction rules are nominal. The slow corner takes their capacitance times 1.12 and the
# fast corner times 0.88, as sign-off does. adjust_rc scales the extracted values afresh on each
# call, so each corner gives its own factor.
define_process_corner -ext_model_index 0 nominal
proc extract_corners {round} {
    extract_parasitics_keeping_wires -ext_model_file $::env(RCX_RULES)

    # Estimate first, then read the extraction over the estimates
    # The resizer buffers a net only from a placement or global-route estimate. On extracted
    # parasitics alone every buffering move stopped on RSZ-0075, and the same repair steps on the
    # routed layout of v9 ended at -0.319 ns against -0.201 ns with the estimate in place.
    estimate_parasitics -placement
    foreach {corner scale} {slow 1.12 fast 0.88} {
        adjust_rc -cc_factor $scale -gndc_factor $scale
        set spef $::work_dir/${::stem}_${round}_$corner.spef
        write_spef $spef
        read_spef -corner $corner $spef
    }

    # Return the extraction to its nominal values
    # adjust_rc scales from the factor of its last call, and a new extraction does not reset that
    # factor: in one session a second extraction came out at 1.12/0.88 times the first at the slow
    # corner, and the ECO's last report read -1.039 ns where sign-off and a fresh session read -0.584.
    adjust_rc -cc_factor 1.0 -gndc_factor 1.0
    eco_log "round $round: extracted the routed wires"
}

proc eco_report {title} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach min_max {max min} {
            lappend figures [expr {[sta::worst_slack_scene $scene $min_max] * 1e9}]
            lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e9}]
        }
        eco_log [format "%s: %s setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" $title $corner {*}$figures]
    }
    eco_log [format "%s: %d slew and %d capacitance violations" $title \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Buffer the drivers that the repair left over their limits
# The resizer cannot rebuffer some long routed nets (RSZ-0075), mostly weak gates whose wire detours
# round an SRAM. A strong buffer beside each such driver takes the wire.
proc buffer_weak_drivers {round} {
    set report $::work_dir/${::stem}_${round}_electrical.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    set nets [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq ""} {
            set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
        }
        if {$pin eq ""} {
            eco_log "round $round: no pin $name"
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
            dict set nets [$net getName] $net
        }
    }
    close $file
    set count 0
    dict for {name net} $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        insert_buffer -net $name -buffer_cell sg13g2_buf_8 \
            -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
            -buffer_name eco${round}_drive_buffer -net_name eco${round}_drive_net
        incr count
    }
    eco_log "round $round: buffered $count drivers left over their slew or capacitance limit"
}

# The register and SRAM clock pins of clk
# Returns {net iterm pin arrival} for each clock pin of a register or SRAM on a clock net, with its
# latest arrival; tree buffers, clock gates and antenna diodes are left out.
proc clk_register_sinks {} {
    set core_clock [get_clocks clk]
    set sinks {}
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [regexp {^sg13g2_(buf|inv)_[0-9]+$|^sg13g2_s?lgcp_|antenna} [$master getName]]} {
                continue
            }
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || ![get_property $pin is_register_clock]} {
                continue
            }
            if {[lsearch -exact [get_property $pin clocks] $core_clock] < 0} {
                continue
            }
            lappend sinks [list $net $iterm $pin [get_property $pin arrival_max_rise]]
        }
    }
    return $sinks
}

# Delay the clock of capture flops that miss setup
# A flop whose data arrives late but whose own launches have slack can take its clock later. Each
# such flop gets buffers in front of its clock pin, one for each step of delay, as many as its setup
# lacks, its launches can give up and the latest clk sink leaves room for, so that insertion delay
# and skew stay as they are. On the v9 layout the scalar operand flops missed by up to 0.70 ns with
# over 5.9 ns of slack on their outputs, and their clocks arrived 0.15 ns before the latest sink.
proc delay_capture_sinks {round} {
    set margin $::env(ECO_SETUP_MARGIN)
    set step $::env(ECO_SKEW_STEP)
    set sinks [clk_register_sinks]
    set latest [tcl::mathfunc::max 0.0 {*}[lmap sink $sinks {lindex $sink 3}]]
    set groups [dict create]
    foreach sink $sinks {
        lassign $sink net iterm pin arrival
        set inst [$iterm getInst]
        if {[string match *sram* [[$inst getMaster] getName]]} {
            continue
        }
        set capture ""
        set launch ""
        foreach data [$inst getITerms] {
            if {[$data getSigType] ne "SIGNAL" || $data eq $iterm || [$data getNet] eq "NULL"} {
                continue
            }
            set data_pin [sta::find_pin "[$inst getName]/[[$data getMTerm] getName]"]
            if {$data_pin eq ""} {
                continue
            }
            set slack [get_property $data_pin slack_max]
            if {$slack eq "" || $slack > 1e20} {
                continue
            }
            if {[$data isOutputSignal]} {
                set launch [expr {$launch eq "" ? $slack : min($launch, $slack)}]
            } else {
                set capture [expr {$capture eq "" ? $slack : min($capture, $slack)}]
            }
        }
        if {$capture eq "" || $launch eq "" || $capture >= $margin} {
            continue
        }
        set delay [expr {min($margin - $capture, $launch - $margin, $latest - 0.1 - $arrival)}]
        set stages [expr {min(int(floor($delay / $step)), $::env(ECO_SKEW_MAX_STAGES))}]
        if {$stages < 1} {
            continue
        }
        dict lappend groups [list [$net getName] $stages] $iterm
    }
    set buffers 0
    dict for {key iterms} $groups {
        lassign $key net_name stages
        set pins {}
        set x_sum 0
        set y_sum 0
        foreach iterm $iterms {
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            lassign [$iterm getAvgXY] found x y
            incr x_sum $x
            incr y_sum $y
        }
        set count [llength $iterms]
        set location [list [expr {double($x_sum) / $count / $::dbu}] [expr {double($y_sum) / $count / $::dbu}]]
        for {set i 0} {$i < $stages} {incr i} {
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
                -buffer_name eco${round}_skew_buffer -net_name eco${round}_skew_net
        }
        incr buffers $stages
        eco_log "round $round: delayed $count capture flops of $net_name by $stages buffers"
    }
    eco_log "round $round: $buffers buffers on [dict size $groups] groups of capture flops, latest clk sink at [format %.3f $latest] ns"
}


# Move antenna diodes into a zone of their net
# Antenna repair can legalize a diode into a channel that no other pin of its net is in (on the v9
# layout a diode of net7308, whose net runs above the columns, sat in zone 14; on run clean12 the
# ECO's own antenna repair put two diodes of net5356 there), and the net's wire then reaches down
# into it. Such a diode goes beside its net's nearest pin other than a diode. While the legalizer
# runs, hard placement blockages cover the area below the columns' top outside that pin's zone, and
# every other cell is locked, so the diode stays in the zone. Returns the nets of the moved diodes.
proc move_zone_diodes {label} {
    uplevel #0 {source $::env(HOOK_DIR)/zones.tcl}
    set by_zone [dict create]
    set nets [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            continue
        }
        set diode_pin [$inst findITerm A]
        set net [$diode_pin getNet]
        set zone [pin_zone $diode_pin]
        if {$net eq "NULL" || $zone < 0} {
            continue
        }
        lassign [$diode_pin getAvgXY] found x y
        set target ""
        set nearest 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            if {[pin_zone $iterm] == $zone} {
                set target ""
                break
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$target eq "" || $distance < $nearest} {
                set target $iterm
                set nearest $distance
            }
        }
        if {$target ne ""} {
            lassign [$target getAvgXY] found pin_x pin_y
            $inst setLocation $pin_x $pin_y
            dict lappend by_zone [pin_zone $target] $inst
            dict set nets [$net getName] $net
        }
    }
    set core [$::block getCoreArea]
    set bottom [$core yMin]
    dict for {zone insts} $by_zone {
        set spans {}
        if {$zone < 0} {
            lappend spans [list [$core xMin] [$core xMax]]
        } else {
            lassign [zone_span $zone] left right
            lappend spans [list [$core xMin] $left] [list $right [$core xMax]]
        }
        set blockages {}
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 > $x0} {
                lappend blockages [odb::dbBlockage_create $::block $x0 $bottom $x1 $::column_top]
            }
        }
        set moving [dict create]
        foreach inst $insts {
            dict set moving [$inst getName] 1
        }
        foreach inst [$::block getInsts] {
            if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
        detailed_placement
        foreach inst [$::block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
    }
    check_placement -verbose
    set left_out 0
    foreach insts [dict values $by_zone] {
        foreach inst $insts {
            set diode_pin [$inst findITerm A]
            set zone [pin_zone $diode_pin]
            if {$zone < 0} {
                continue
            }
            set shared 0
            foreach iterm [[$diode_pin getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" && [pin_zone $iterm] == $zone} {
                    set shared 1
                }
            }
            incr left_out [expr {!$shared}]
        }
    }
    eco_log "$label: moved [llength [concat {*}[dict values $by_zone]]] antenna diodes into a zone of their net, $left_out still outside"
    return [dict values $nets]
}

# Legalize only what the repair added or changed
# Every other cell is locked in place, so that untouched nets keep their length.
proc legalize_changes {round cells_before} {
    set changed 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            incr changed
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    eco_log "round $round: legalized $changed new or changed cells"
}

# Note each cell's master, place and the nets on its pins
# The nets count too, because the setup repair swaps the inputs of some cells in place. A swapped
# cell's nets kept wires that ended on the other pin, and the detailed router stopped on them
# (DRT-0206, checkConnectivity).
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

proc note_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    return $cells
}

# Remove the wires of every net that an edit touched
# A net of a new, resized or moved cell no longer meets its pins where its wire ends. The nets of
# removed chains count too, and so does every clock trunk in every round: the detailed router left
# 111 trunk nets open when it went on from their kept wires. It routed a piece of a double-width
# trunk anew near an edit and dropped a segment that joined the rest of the trunk. Its own checks
# saw no fault, and only extraction found the opens.
proc free_edited_nets {round cells_before extra_nets} {
    set touched [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name $extra_nets {
        set net [$::block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
    foreach net [clock_trunk_nets $::block {clk reg_clk}] {
        dict set touched [$net getName] $net
    }
    set freed 0
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    eco_log "round $round: removed the wires of $freed of [dict size $touched] edited nets"
}

# Route globally for the edited nets' guides
# As in the routing stage, the trunk rule is in force, new trunks included, and goes back on any trunk
# that the router dropped it from.
# Route the nets without wires and return the overflow
proc route_free_nets {report} {
    uplevel #0 {source $::env(HOOK_DIR)/grt_trunks.tcl}
    file delete -force $report
    tee -variable ::route_output [list global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $report]
    if {![regexp {(?:^|\n)Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $::route_output -> overflow]} {
        error "no overflow total in the global router's congestion report"
    }
    return $overflow
}

# Read the gcells that the router left over capacity, widened by a margin
proc congested_boxes {report margin} {
    set boxes {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
                expr {round($value * $::dbu)}
            }]
        }
    }
    close $file
    return $boxes
}

# Route the edited nets, then again with the wires round each congested gcell removed
# The layer cuts of flow/grt_layers.tcl come on top of the kept wires, which fill some gcells
# completely, and the router sent the nets that must cross them far round: on the v9 layout 86
# overflow, and 26 nets two to eight times their length. Every net whose pins come within 30 um of
# a gcell over capacity loses its wires too, so that the router places them all together under the
# cuts, as the routing stage did. Without the cuts instead, the detailed router converged too slowly
# (7,446 violations after four passes).
proc route_edited_nets {round} {
    set report $::work_dir/${::stem}_congestion_$round.rpt
    set overflow [route_free_nets $report]
    eco_log "round $round: global route of the edited nets: overflow $overflow"
    for {set pass 1} {$overflow > 0 && $pass <= 2} {incr pass} {
        set boxes [congested_boxes $report 30.0]
        if {[llength $boxes] == 0} {
            error "overflow $overflow but no congested gcell in $report"
        }
        set freed 0
        foreach net [$::block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} {
                continue
            }
            set pins [$net getTermBBox]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$pins xMin] <= $x1 && [$pins xMax] >= $x0 && [$pins yMin] <= $y1 && [$pins yMax] >= $y0} {
                    odb::dbWire_destroy [$net getWire]
                    incr freed
                    break
                }
            }
        }
        if {$freed == 0} {
            eco_log "round $round, pass $pass: no kept wire near the [llength $boxes] congested gcells, overflow $overflow"
            break
        }
        set overflow [route_free_nets $report]
        eco_log "round $round, pass $pass: removed the wires of $freed nets round [llength $boxes] congested gcells, overflow $overflow"
    }
    uplevel #0 {source $::env(HOOK_DIR)/grt_trunks.tcl}
    return $overflow
}

# Route in detail from the kept wires
# flow/drt_layers.tcl must be sourced first, after the global route.
proc route_in_detail {round} {
    detailed_route -output_drc $::work_dir/${::stem}_drc_route_$round.rpt -verbose 1
    write_db $::work_dir/${::stem}_routed_$round.odb
    eco_log "round $round: routed in detail"
}

# Repair antennas, fill, extract and write the output database
# Each antenna round puts in diodes and routes in detail again from the kept wires.
proc finish_eco {} {
    set antenna_round 0
    while {[check_antennas -report_file $::work_dir/${::stem}_antennas_$antenna_round.rpt] && \
            $antenna_round < $::env(ECO_ANTENNA_ROUNDS)} {
        incr antenna_round
        repair_antennas -allow_congestion
        set diode_nets [move_zone_diodes "antenna round $antenna_round"]
        if {[llength $diode_nets] > 0} {
            foreach net $diode_nets {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            set report $::work_dir/${::stem}_congestion_antenna_$antenna_round.rpt
            eco_log "antenna round $antenna_round: global route of the moved diodes' nets: overflow [route_free_nets $report]"
        }
        detailed_route -output_drc $::work_dir/${::stem}_drc_$antenna_round.rpt -verbose 1
        eco_log "antenna round $antenna_round routed"
    }

    # Fill and connect the supplies
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    # Report timing on the routed wires
    extract_corners final
    eco_report "after, on the routed wires"
    write_db $::env(ECO_OUTPUT_DB)
    eco_log "wrote [file tail $::env(ECO_OUTPUT_DB)]"
}
