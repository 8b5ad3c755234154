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
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}

# Read the netlist, or the model inside a wrapper of the block's ports
if {$side eq "netlist"} {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design vshader
} else {
    set channel [open $::env(HANDOFF_NETLIST)]
    set declarations {}
    set names {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*(wire|sg13g2_|RM_|\\)} $line]} {
            break
        }
    }
    close $channel
    set wrapper [file rootname $::env(CHECK_RESULT)]_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module vshader_model_top ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  vshader u_model ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design vshader_model_top
}
if {[catch {read_sdc $port_sdc} message]} {
    fail "$port_sdc: $message"
}
if {$side eq "netlist"} {
    read_spef $::env(HANDOFF_SPEF)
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
