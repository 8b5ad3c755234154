# Port paths of the timing model and the netlist

proc fail {text} {
    puts "handoff_model_check: FAIL: $text"
    exit 1
}
foreach name {CHECK_SIDE HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SDC CHECK_RESULT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set side $::env(CHECK_SIDE)

# Set every port delay to 0 at its clock port
# The model holds the derates already, so its side leaves them out.
set project [file dirname [file dirname [file normalize [info script]]]]
source $project/scripts/handoff_ports.tcl
set port_sdc [file rootname $::env(CHECK_RESULT)].sdc
if {[catch {write_port_sdc $::env(HANDOFF_SDC) $port_sdc [expr {$side eq "netlist"}]} message]} {
    fail $message
}

# Read the libraries of the corner
# The model's side reads the early model for early analysis, as a top does.
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
if {$side eq "model"} {
    if {![info exists ::env(HANDOFF_EARLY_LIB)] || ![file exists $::env(HANDOFF_EARLY_LIB)]} {
        fail "no early model (HANDOFF_EARLY_LIB)"
    }
    read_liberty -min $::env(HANDOFF_EARLY_LIB)
}

# Read the netlist, or the model inside a wrapper of the block's ports
if {$side eq "netlist"} {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design vshader
} else {
    read_model_wrapper $::env(HANDOFF_NETLIST) [file rootname $::env(CHECK_RESULT)]_wrapper.v
}
if {[catch {read_sdc $port_sdc} message]} {
    fail "$port_sdc: $message"
}
if {$side eq "netlist"} {
    read_spef $::env(HANDOFF_SPEF)
}

# Move the operating point, if asked
# The model's arcs are fitted to the netlist at the hand-off constraints' loads and drivers. With
# CHECK_LOAD (pF on every output) and CHECK_DRIVER (a library buffer on every data input) both sides
# are timed away from that point, where the model's tables and its scalar constraints must carry it.
if {[info exists ::env(CHECK_LOAD)] != [info exists ::env(CHECK_DRIVER)]} {
    fail "CHECK_LOAD and CHECK_DRIVER go together"
}
if {[info exists ::env(CHECK_LOAD)]} {
    set_load $::env(CHECK_LOAD) [all_outputs]
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [$clock sources] {
            dict set sources [get_full_name $pin] 1
        }
    }
    set data_inputs {}
    foreach port [all_inputs] {
        if {![dict exists $sources [get_full_name $port]]} {
            lappend data_inputs $port
        }
    }
    set_driving_cell -lib_cell $::env(CHECK_DRIVER) -pin X $data_inputs
    puts "handoff_model_check: $side: outputs at $::env(CHECK_LOAD) pF, [llength $data_inputs] data inputs driven by $::env(CHECK_DRIVER)"
}
sta::set_recovery_removal_checks_enabled 1

# Time the worst path through each port, each way
proc worst_slack {direction port delay} {
    set paths [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        set slack [$path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        dict set clock_ports [get_full_name $pin] 1
    }
}
set channel [open $::env(CHECK_RESULT) w]
set timed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "output" ? "to" : "from"}]
    if {[dict exists $clock_ports $name]} {
        continue
    }
    foreach {delay check} {max setup min hold} {
        set slack [worst_slack $direction $port $delay]
        if {$slack eq "" || abs($slack) > 1e-3} {
            continue
        }
        puts $channel [format "%s\t%s\t%.6f" $name $check [expr {$slack * 1e9}]]
        incr timed
    }
}
close $channel
puts "handoff_model_check: $side: $timed port paths timed, written to $::env(CHECK_RESULT)"
