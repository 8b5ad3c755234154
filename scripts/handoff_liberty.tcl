# Hand-off timing model

proc fail {text} {
    puts "handoff_liberty: FAIL: $text"
    exit 1
}
foreach name {HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_LIBRARY HANDOFF_LIBERTY HANDOFF_WORK} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set project [file dirname [file dirname [file normalize [info script]]]]
source $project/scripts/handoff_ports.tcl

# Read the netlist at one corner
# Only this corner's views are loaded, because with several corners in one session the model
# takes the slow corner's delays for every view.
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design vshader

# Read the mode's constraints with the port delays at the clock ports, then the parasitics
set port_sdc [file join $::env(HANDOFF_WORK) $::env(HANDOFF_LIBRARY)_ports.sdc]
write_port_sdc $::env(HANDOFF_SDC) $port_sdc 1
if {[catch {read_sdc $port_sdc} message]} {
    fail "$port_sdc: $message"
}
read_spef $::env(HANDOFF_SPEF)
sta::set_recovery_removal_checks_enabled 1

# Write the model
set raw_model [file join $::env(HANDOFF_WORK) $::env(HANDOFF_LIBRARY)_underated.lib]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name vshader $raw_model
if {![file exists $raw_model] || [file size $raw_model] == 0} {
    fail "no model written to $raw_model"
}
puts "handoff_liberty: wrote $raw_model"

# List the model's arcs
# Each entry is {pin clock kind}, where kind is setup, hold or delay.
set channel [open $raw_model]
set model_text [read $channel]
close $channel
set arcs {}
set pin ""
set clock ""
foreach line [split $model_text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set clock ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> kind]} {
        lappend arcs [list $pin $clock $kind]
    } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
        lappend arcs [list $pin $clock delay]
    }
}
puts "handoff_liberty: [llength $arcs] arcs to derate"

# Time each arc's worst path, for each edge at the port
proc arc_slacks {arcs} {
    set found {}
    foreach arc $arcs {
        lassign $arc pin clock kind
        set port [get_ports $pin]
        set clock_object [get_clocks -quiet $clock]
        if {![llength $clock_object]} {
            set clock_object [get_clocks -quiet [get_property [get_ports $clock] clocks]]
        }
        foreach edge {rise fall} {
            if {$kind eq "delay"} {
                set paths [find_timing_paths -from $clock_object -${edge}_to $port -path_delay max \
                    -group_path_count 1 -endpoint_path_count 1]
            } else {
                set delay [expr {$kind eq "setup" ? "max" : "min"}]
                set paths [find_timing_paths -${edge}_from $port -to $clock_object -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1]
            }
            set worst ""
            foreach path $paths {
                if {$worst eq "" || [$path slack] < $worst} {
                    set worst [$path slack]
                }
            }
            if {$worst ne "" && abs($worst) < 1e-3} {
                dict set found [list $pin $clock $kind $edge] [expr {$worst * 1e9}]
            }
        }
    }
    return $found
}

# Derate the model
# write_timing_model leaves out set_timing_derate, so each arc is moved by the difference that the
# derates make to the slack of its worst path on the netlist. A constraint and a clock-to-output
# delay both grow by the slack that the derates take away.
set derated [arc_slacks $arcs]
unset_timing_derate
set plain [arc_slacks $arcs]
set channel [open $::env(HANDOFF_LIBERTY) w]
set pin ""
set clock ""
set kind ""
set table ""
set moved 0
set largest 0.0
foreach line [split $model_text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set clock ""
        set kind ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        set kinds {setup_rising setup hold_rising hold rising_edge delay}
        set kind [expr {[dict exists $kinds $type] ? [dict get $kinds $type] : ""}]
    } elseif {[regexp {^\s*(rise|fall)_constraint|^\s*cell_(rise|fall)} $line -> constraint_edge delay_edge]} {
        set table [expr {$constraint_edge ne "" ? $constraint_edge : $delay_edge}]
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail] && $table ne "" && $kind ne ""} {
        set key [list $pin $clock $kind $table]
        if {[dict exists $derated $key] && [dict exists $plain $key]} {
            set shift [expr {[dict get $plain $key] - [dict get $derated $key]}]
            set numbers [join [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $shift}] }] ,]
            set line $head$numbers$tail
            incr moved
            set largest [expr {max($largest, abs($shift))}]
        }
        set table ""
    } elseif {[regexp {^\s*(rise|fall)_transition} $line]} {
        set table ""
    }
    puts $channel $line
}
close $channel
puts [format "handoff_liberty: derated %d tables, by up to %.3f ns" $moved $largest]
puts "handoff_liberty: wrote $::env(HANDOFF_LIBERTY)"
