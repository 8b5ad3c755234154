# Timing ECO on the routed database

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

# Buffer the registers that hang on a trunk
# The tree builder hung about forty registers on nets that also drive leaf buffers, one stage
# ahead of their neighbours and on the trunk's long wire (u_operand.operand_a[57] 530 um from its
# driver, 268 ps of clock pin slew at typical). A leaf buffer beside each gives it the stage that
# its neighbours have. SRAM clock pins on their delay nets stay as they are.
proc drives_sinks {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ![is_tree_cell $master] && ![string match *antenna* [$master getName]]} {
                return 1
            }
        }
    }
    return 0
}

proc buffer_trunk_sinks {} {
    set count 0
    foreach net [clock_network_nets $::block {clk reg_clk}] {
        set leaf_buffers 0
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match *antenna* [$master getName]] || [$master isBlock]} {
                continue
            }
            if {[is_tree_cell $master] || [string match sg13g2_*gcp_* [$master getName]]} {
                incr leaf_buffers [drives_sinks [$iterm getInst]]
            } else {
                lappend sinks $iterm
            }
        }
        if {$leaf_buffers == 0} {
            continue
        }
        foreach iterm $sinks {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $pin] \
                -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
                -buffer_name eco_trunk_sink_buffer -net_name eco_trunk_sink_net
            incr count
        }
    }
    eco_log "buffered $count registers on trunk nets"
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

# Delay the earliest clock sinks
# Skew counts over every register and SRAM clock pin of clk. Each leaf net whose earliest sink
# arrives more than the target ahead of the latest one gets buffers in front of its sinks, one per
# step of delay that it lacks, up to a number of stages. A net that lacks more points at a late
# sink, which the log names, and which more delay elsewhere would only chase toward the
# insertion limit.
proc delay_early_sinks {round} {
    set leaf_sinks [dict create]
    set latest 0.0
    set latest_pin ""
    foreach sink [clk_register_sinks] {
        lassign $sink net iterm pin arrival
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        dict lappend leaf_sinks [$net getName] [list $pin $arrival $iterm]
    }
    eco_log [format "round %d: latest clk sink %s at %.3f ns" $round $latest_pin $latest]
    set delayed_nets 0
    set delay_buffers 0
    dict for {net_name sinks} $leaf_sinks {
        set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
        set lacking [expr {$latest - $::env(ECO_SKEW_TARGET) - $earliest}]
        if {$lacking <= 0} {
            continue
        }
        set pins [lmap sink $sinks {lindex $sink 0}]
        set x_sum 0
        set y_sum 0
        foreach sink $sinks {
            lassign [[lindex $sink 2] getAvgXY] found x y
            incr x_sum $x
            incr y_sum $y
        }
        set count [llength $sinks]
        set location [list [expr {double($x_sum) / $count / $::dbu}] [expr {double($y_sum) / $count / $::dbu}]]
        set buffers [expr {min(int(ceil($lacking / $::env(ECO_SKEW_STEP))), $::env(ECO_SKEW_MAX_STAGES))}]
        for {set i 0} {$i < $buffers} {incr i} {
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
                -buffer_name eco${round}_delay_buffer -net_name eco${round}_delay_net
        }
        eco_log [format "round %d: delayed %d sinks of %s by %d buffers, %.3f ns short" $round $count $net_name $buffers $lacking]
        incr delayed_nets
        incr delay_buffers $buffers
    }
    eco_log [format "round %d: %d buffers on %d leaf nets" $round $delay_buffers $delayed_nets]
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

# Buffer each scan output at its chain's last flop
# Stitching joins a scan output to its last flop's Q net, which also feeds the core's logic, and a
# port needs a buffer between it and the logic. A buffer beside the flop also takes the port's wire
# off the functional path.
proc buffer_scan_outputs {} {
    set count 0
    foreach port [$::block getBTerms] {
        if {![string match "scan_out*" [$port getName]] || [$port getNet] eq "NULL"} {
            continue
        }
        set net [$port getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [regexp {^sg13g2_(buf_[0-9]+|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set index [regsub -all {[^0-9]} [$port getName] ""]
        insert_buffer -net [$net getName] -load_pins [get_ports [$port getName]] -buffer_cell sg13g2_buf_4 \
            -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
            -buffer_name scan_out${index}_buffer -net_name scan_out${index}_net
        incr count
    }
    eco_log "buffered $count scan outputs that their chain's last flop drove with other logic"
}

# Split clock buffers over the fanout limit
# The tree builder left the root buffer of the gated constant clock with 16 tree buffers to drive,
# against the library's limit of 8. A second buffer of the same size on the same input, beside the
# first, takes the southern half of the loads, so both halves keep about the same delay.
proc split_clock_fanout {limit} {
    set count 0
    foreach net [clock_network_nets $::block {clk reg_clk}] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list [lindex [$iterm getAvgXY] 2] $iterm]
            }
        }
        if {[llength $loads] <= $limit || ![is_tree_cell [$source getMaster]]} {
            continue
        }
        set input [[$source findITerm A] getNet]
        set twin [odb::dbInst_create $::block [$source getMaster] [$source getName]_split]
        set twin_net [odb::dbNet_create $::block [$net getName]_split]
        $twin_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
            $twin_net setNonDefaultRule [$net getNonDefaultRule]
        }
        [$twin findITerm A] connect $input
        [$twin findITerm X] connect $twin_net
        $twin setLocation {*}[$source getLocation]
        $twin setPlacementStatus PLACED
        set moved [lrange [lsort -integer -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
        foreach load $moved {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $twin_net
        }
        eco_log "split [$net getName]: [llength $moved] of [llength $loads] loads moved to [$twin getName]"
        incr count
    }
    return $count
}

# Repair slew and capacitance
# The margins keep room for the wires that the new cells' nets will get, and in the second round
# also for what the detailed routes and antenna diodes add to the global routes.
proc repair_electrical {round margin} {
    repair_design -slew_margin $margin -cap_margin $margin -verbose
    eco_report "round $round, after electrical repair"
}

# Repair setup, then hold
proc repair_slack {round} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
    eco_report "round $round, after setup repair"
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    eco_report "round $round, after hold repair"
    report_check_types -max_slew -max_capacitance -violators
}

# Repair on the extracted routed wires
# The extraction keeps the routed wires (flow/drt_readback.tcl), so the detailed router can go on
# from them afterwards and only the edited nets are routed again.
remove_fillers
extract_corners 1
eco_report "before"
set cells_before [note_cells]

# Remove the rebuffer chains that the repair on global routes left
# The routing stage's repair strung 25 buf_1 cells in series on a path from the write-back's slot
# flop to the accumulators, about 3.4 ns, and its removal there is not done (rebuffer_chains.tcl).
source $::env(HOOK_DIR)/rebuffer_chains.tcl
set chain_nets {}
if {[remove_rebuffer_chains] > 0} {
    set chain_nets $::rebuffer_chain_nets
    eco_report "round 1, after removing the rebuffer chains"
}

repair_electrical 1 $::env(ECO_ROUTE_MARGIN)
buffer_weak_drivers 1
buffer_trunk_sinks
delay_early_sinks 1
delay_capture_sinks 1
# Repair setup and hold, and remove the chains that the setup repair strings
# On the v9 layout the repair after the first removal strung new chains of four to eleven buf_1
# cells within 40 um of each other, and every sign-off setup miss ran through one of them (-0.700 ns
# through eleven cells, 1.2 ns of delay). The repair's estimate had those paths within 0.08 ns.
# Each removal is followed by another repair, and after the third removal the chains go without
# another setup repair, and only hold is repaired. Returns the nets of the removed chains.
proc repair_without_chains {round} {
    repair_slack $round
    set nets {}
    set removal 0
    while {[remove_rebuffer_chains 4] > 0} {
        lappend nets {*}$::rebuffer_chain_nets
        incr removal
        if {$removal < 3} {
            repair_slack $round
        } else {
            repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
            eco_report "round $round, after the last chain removal"
            break
        }
    }
    return $nets
}
lappend chain_nets {*}[repair_without_chains 1]
repair_electrical 1 $::env(ECO_ROUTE_MARGIN)
buffer_scan_outputs
split_clock_fanout 8
legalize_changes 1 $cells_before

# Take the new buffers' nets into each zone through its mouth
source $::env(HOOK_DIR)/signal_zones.tcl

# Move antenna diodes into a zone of their net
# The routing stage's antenna repair can legalize a diode into a channel that no other pin of its net
# is in (on the v9 layout a diode of net7308, whose net runs above the columns, sat in zone 14), and
# the net's wire then reaches down into it. Such a diode goes beside its net's nearest other pin.
set moved_diodes 0
foreach inst [$block getInsts] {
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
    set target {}
    set nearest 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst || [$iterm getInst] eq "NULL"} {
            continue
        }
        if {[pin_zone $iterm] == $zone} {
            set target {}
            break
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$target eq "" || $distance < $nearest} {
            set target [list $pin_x $pin_y]
            set nearest $distance
        }
    }
    if {$target ne ""} {
        $inst setLocation {*}$target
        incr moved_diodes
    }
}
eco_log "moved $moved_diodes antenna diodes into a zone of their net"
legalize_changes 1 $cells_before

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

# Route the first round's edits
free_edited_nets 1 $cells_before $chain_nets
route_edited_nets 1
write_db $work_dir/${stem}_grt.odb

# Route in detail from the kept wires
source $::env(HOOK_DIR)/drt_layers.tcl
proc route_in_detail {round} {
    detailed_route -output_drc $::work_dir/${::stem}_drc_route_$round.rpt -verbose 1
    write_db $::work_dir/${::stem}_routed_$round.odb
    eco_log "round $round: routed in detail"
}
route_in_detail 1

# One round
# A second round that repairs on the extraction of the first round's routes gained 0.155 ns on the
# layout of v9 (run r3: -0.584 to -0.429 ns before antenna repair), but in the session of the first
# round its global route stopped on GRT-0183 (run clean11), it left one flop's net at 2.30 ns of slew
# that no estimate showed, and it takes about an hour more. The ECO therefore makes one round.

# Repair antennas
set antenna_round 0
while {[check_antennas -report_file $work_dir/${stem}_antennas_$antenna_round.rpt] && \
        $antenna_round < $::env(ECO_ANTENNA_ROUNDS)} {
    incr antenna_round
    repair_antennas -allow_congestion
    detailed_route -output_drc $work_dir/${stem}_drc_$antenna_round.rpt -verbose 1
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
