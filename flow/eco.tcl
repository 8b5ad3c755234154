# Timing ECO on the routed database

source $::env(HOOK_DIR)/eco_common.tcl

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
legalize_changes 1 $cells_before

# Move antenna diodes into a zone of their net
move_zone_diodes "round 1"

# Route the first round's edits
free_edited_nets 1 $cells_before $chain_nets
route_edited_nets 1
write_db $work_dir/${stem}_grt.odb

# Route in detail from the kept wires
source $::env(HOOK_DIR)/drt_layers.tcl
route_in_detail 1

# One round
# A second round that repairs on the extraction of the first round's routes gained 0.155 ns on the
# layout of v9 (run r3: -0.584 to -0.429 ns before antenna repair), but in the session of the first
# round its global route stopped on GRT-0183 (run clean11), it left one flop's net at 2.30 ns of slew
# that no estimate showed, and it takes about an hour more. The ECO therefore makes one round.

finish_eco
