# Timing fix on the timing ECO's routed database
#
# The timing ECO repairs on estimates for the nets that it edits, and its congestion pass routes
# several thousand more nets again, which no estimate sees. On run clean12 its final extraction gave
# 43 setup misses (worst -0.307 ns, mostly through buf_2 and buf_4 fanout buffers that drive over
# 200 fF of routed wire) and 4 pins over the slew limit. This stage repairs them on the extraction of
# the ECO's final routes: electrical repair and a buffer for each driver still over a limit, and
# with the settings of flow/eco_fix.mk also a buffer beside each slow driver on the setup paths,
# sizing, capture clock delays and hold repair. Only the nets of the changed cells are routed again,
# and the clock trunks keep their wires, so that every other wire stays as routed and its
# extraction stays true. Trunks that the detailed router leaves open are routed again from their
# own global routes.

source $::env(HOOK_DIR)/eco_common.tcl

remove_fillers
extract_corners 1
eco_report "before"
set cells_before [note_cells]

# Repair slew, capacitance and fanout
# In a session that starts from a routed database, the first cell that repair_timing resized stopped
# the session (segmentation fault in the global router's callback, GlobalRouter::addDirtyNet, on the
# ECO's database and on the routing stage's). After repair_design it went through.
repair_design -slew_margin $::env(ECO_ROUTE_MARGIN) -cap_margin $::env(ECO_ROUTE_MARGIN) -verbose
eco_report "after electrical repair"

# Buffer the slow drivers on the setup paths
# On the ECO's routed layout of run r13 the worst path ran through a sg13g2_nand3_1 and a
# sg13g2_nor3_2 that drove about 60 fF of routed wire each, at 0.8 and 0.7 ns of slew and 1.6 ns
# together, and sizing alone left the path at -0.229 ns by estimate. A sg13g2_buf_8 beside each
# driver whose output slew on a path within the margin is over ECO_FIX_DRIVER_SLEW takes its wire.
proc buffer_slow_drivers {round} {
    set drivers [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $::env(ECO_FIX_SETUP_MARGIN)] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $::env(ECO_FIX_DRIVER_SLEW)} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
                continue
            }
            dict set drivers [get_full_name $pin] $iterm
        }
    }
    dict for {name iterm} $drivers {
        lassign [$iterm getAvgXY] found x y
        insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_8 \
            -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
            -buffer_name eco${round}_path_buffer -net_name eco${round}_path_net
        eco_log "round $round: buffered $name"
    }
    eco_log "round $round: buffered [dict size $drivers] slow drivers on setup paths"
}

# Buffer the slow drivers and size up on the setup paths, in turns
# Sizing makes other paths the worst, with their own slow drivers: on run r13's ECO layout the first
# turn left a sg13g2_a221oi_1 at 0.87 ns of slew on the worst path.
# The resizer neither buffers, clones nor removes buffers here: on the routed layout it would string
# chains of weak buffers that it judges by estimate (see flow/eco.tcl). A resized cell's nets are
# judged by estimate during the repair, and by extraction once routed.
for {set turn 1} {$turn <= $::env(ECO_FIX_TURNS)} {incr turn} {
    buffer_slow_drivers 2
    repair_timing -setup -setup_margin $::env(ECO_FIX_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
        -skip_gate_cloning -skip_buffer_removal -skip_size_down -verbose
    eco_report "turn $turn, after buffering the slow drivers and sizing"
}

# Delay the clock of capture flops that still miss setup (ECO_FIX_CAPTURE_DELAYS at 1)
if {$::env(ECO_FIX_CAPTURE_DELAYS)} {
    delay_capture_sinks 2
    eco_report "after the capture clock delays"
}

# Buffer the drivers over the slew or capacitance limit
buffer_weak_drivers 2
eco_report "after buffering the weak drivers"

# Repair hold (ECO_FIX_HOLD at 1)
if {$::env(ECO_FIX_HOLD)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    eco_report "after hold repair"
}
report_check_types -max_slew -max_capacitance -violators

legalize_changes 1 $cells_before

# Keep each zone's nets in the zone
# The ECO's antenna repair can leave diodes in a zone that no other pin of their net is in. They move
# first, so that no mouth buffer is put in for a diode alone.
move_zone_diodes "round 1"
source $::env(HOOK_DIR)/signal_zones.tcl
legalize_changes 1 $cells_before

# Remove the wires of the changed cells' nets
# Unlike the ECO, the trunks keep their wires. Freed with the changed cells' nets on run r13's ECO
# layout, 1,646 nets in all, they took other tracks, and the result read -0.955 ns against -0.524
# before. Kept, 151 of them came out of the detailed route open (record *Open clock trunks after the
# timing ECO* gives the cause): they are found by extraction and routed again below.
proc free_changed_nets {round cells_before} {
    set freed 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr freed
            }
        }
    }
    eco_log "round $round: removed the wires of $freed changed cells' nets, trunks kept"
}

# Search the extraction of a corner for open nets
# Returns the open nets' names, with the parasitics' escaped dots unescaped as the database names
# them; scripts/spef_opens.py exits 1 when it finds one.
proc open_nets {spef} {
    set list $::work_dir/${::stem}_open_nets.txt
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    set status [catch {exec $python $::env(PROJECT_DIR)/scripts/spef_opens.py $spef $list} output options]
    puts $output
    if {$status && [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
        error "spef_opens.py did not run: $output"
    }
    if {$status && [lindex [dict get $options -errorcode] 2] != 1} {
        error "spef_opens.py failed on $spef"
    }
    set file [open $list]
    set names [split [string map {\\. .} [string trim [read $file]]] "\n"]
    close $file
    return [lsearch -all -inline -not $names ""]
}

# Route the open nets again in detail, up to three times
# Their wires go, and the detailed router routes them from the global routes that the database keeps
# for every net. A new global route of the open trunks stopped on run r13 (GRT-0183, heap underflow
# during 3D maze routing on clknet_7_12_0_clk_regs).
proc route_open_nets {round} {
    for {set pass 1} {1} {incr pass} {
        extract_corners open_$pass
        set names [open_nets $::work_dir/${::stem}_open_${pass}_slow.spef]
        eco_log "round $round, search $pass: [llength $names] open nets"
        if {[llength $names] == 0} {
            return
        }
        if {$pass > 3} {
            error "open nets after three more routes: [lrange $names 0 9]"
        }
        foreach name $names {
            set net [$::block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        eco_log "round $round, search $pass: detailed route of the open nets from their global routes"
        detailed_route -output_drc $::work_dir/${::stem}_drc_open_$pass.rpt -verbose 1
    }
}

# Global route of the freed nets, without the ECO's congestion pass
# The layer cuts come on top of the kept wires here too. On run r13's ECO layout the 743 nets of
# changed cells left 28 gcells one track over capacity, and on clean12's ECO layout the changed
# cells' nets and the trunks left 68; the congestion pass then freed 5,177 more
# nets round them, and the layout that the repair had put at +0.011 ns by estimate read -0.395 ns
# once extracted (probe f1). Such single-track overflow is left to the detailed router, which
# cleared the 8 that f1 still had after the pass.
free_changed_nets 1 $cells_before
eco_log "round 1: global route of the edited nets: overflow [route_free_nets $work_dir/${stem}_congestion_1.rpt]"
uplevel #0 {source $::env(HOOK_DIR)/grt_trunks.tcl}
write_db $work_dir/${stem}_grt.odb
source $::env(HOOK_DIR)/drt_layers.tcl
route_in_detail 1
route_open_nets 1

# Repair antennas, searching for open nets after each round, then fill, extract and write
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
        eco_log "antenna round $antenna_round: global route of the moved diodes' nets: overflow\
            [route_free_nets $::work_dir/${::stem}_congestion_antenna_$antenna_round.rpt]"
    }
    detailed_route -output_drc $::work_dir/${::stem}_drc_$antenna_round.rpt -verbose 1
    eco_log "antenna round $antenna_round routed"
    route_open_nets antenna$antenna_round
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract_corners final
eco_report "after, on the routed wires"
write_db $::env(ECO_OUTPUT_DB)
eco_log "wrote [file tail $::env(ECO_OUTPUT_DB)]"

# No net may be open in the final extraction
set final_opens [open_nets $work_dir/${stem}_final_slow.spef]
if {[llength $final_opens] > 0} {
    error "open nets in the final extraction: [lrange $final_opens 0 9]"
}
