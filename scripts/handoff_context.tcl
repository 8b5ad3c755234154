# Port paths in the hand-off context, for the timing model
#
# Times every port path with the mode's hand-off constraints as a top gives them: port delays at
# the clock ports, the derates, and the driving cells on every input. CONTEXT_SIDE netlist times the
# netlist with its parasitics; CONTEXT_SIDE model times the model (the last of HANDOFF_LIBS, with
# HANDOFF_EARLY_LIB for early analysis) inside a wrapper of the block's ports, without the derates,
# which a model holds. For each input and clock the worst setup and hold slack, and for each output
# and clock the latest and earliest arrival, each for a rising and a falling edge at the port.
# scripts/handoff_model_fit.py moves the model's arcs by the difference of the two sides. Writes
# HANDOFF_CONTEXT as lines of port, clock, kind, edge and value in ns.

proc fail {text} {
    puts "handoff_context: FAIL: $text"
    exit 1
}
foreach name {CONTEXT_SIDE HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SDC HANDOFF_CONTEXT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set side $::env(CONTEXT_SIDE)
if {$side ni {netlist model}} {
    fail "CONTEXT_SIDE is $side, not netlist or model"
}
set project [file dirname [file dirname [file normalize [info script]]]]
source $project/scripts/handoff_ports.tcl

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
set port_sdc [file rootname $::env(HANDOFF_CONTEXT)].sdc
if {$side eq "netlist"} {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design vshader
    write_port_sdc $::env(HANDOFF_SDC) $port_sdc 1 1
} else {
    if {![info exists ::env(HANDOFF_EARLY_LIB)] || ![file exists $::env(HANDOFF_EARLY_LIB)]} {
        fail "no early model (HANDOFF_EARLY_LIB)"
    }
    read_liberty -min $::env(HANDOFF_EARLY_LIB)
    read_model_wrapper $::env(HANDOFF_NETLIST) [file rootname $::env(HANDOFF_CONTEXT)]_wrapper.v
    write_port_sdc $::env(HANDOFF_SDC) $port_sdc 0 1
}
if {[catch {read_sdc $port_sdc} message]} {
    fail "$port_sdc: $message"
}
if {$side eq "netlist"} {
    if {![info exists ::env(HANDOFF_SPEF)]} {
        fail "HANDOFF_SPEF is not set"
    }
    read_spef $::env(HANDOFF_SPEF)
}
sta::set_recovery_removal_checks_enabled 1

set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        dict set clock_ports [get_full_name $pin] 1
    }
}
set channel [open $::env(HANDOFF_CONTEXT).tmp w]
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} {
        continue
    }
    set output [expr {[get_property $port direction] eq "output"}]
    # An input's worst paths to any endpoint, under the clock *: a path that set_max_delay bounds
    # (the resets) ends at no clock.
    if {!$output} {
        foreach edge {rise fall} {
            foreach {delay kind} {max setup min hold} {
                set worst ""
                foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 \
                        -endpoint_path_count 1] {
                    if {$worst eq "" || [$path slack] < $worst} {
                        set worst [$path slack]
                    }
                }
                if {$worst ne "" && abs($worst) < 1e-3} {
                    puts $channel [format "%s\t*\t%s\t%s\t%.6f" $name $kind $edge [expr {$worst * 1e9}]]
                    incr count
                }
            }
        }
    }
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            if {$output} {
                foreach {delay kind} {max late min early} {
                    set paths [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1]
                    set extreme ""
                    foreach path $paths {
                        set arrival [$path data_arrival_time]
                        if {$extreme eq "" || ($delay eq "max" ? $arrival > $extreme : $arrival < $extreme)} {
                            set extreme $arrival
                        }
                    }
                    if {$extreme ne ""} {
                        puts $channel [format "%s\t%s\t%s\t%s\t%.6f" $name [get_name $clock] $kind $edge [expr {$extreme * 1e9}]]
                        incr count
                    }
                }
            } else {
                foreach {delay kind} {max setup min hold} {
                    set paths [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1]
                    set worst ""
                    foreach path $paths {
                        if {$worst eq "" || [$path slack] < $worst} {
                            set worst [$path slack]
                        }
                    }
                    if {$worst ne "" && abs($worst) < 1e-3} {
                        puts $channel [format "%s\t%s\t%s\t%s\t%.6f" $name [get_name $clock] $kind $edge [expr {$worst * 1e9}]]
                        incr count
                    }
                }
            }
        }
    }
}
close $channel
if {$count == 0} {
    fail "no port path timed"
}
file rename -force $::env(HANDOFF_CONTEXT).tmp $::env(HANDOFF_CONTEXT)
puts "handoff_context: $side: $count port paths timed, written to $::env(HANDOFF_CONTEXT)"
