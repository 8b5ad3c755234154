# Port delays at the clock ports

# Copy a hand-off SDC with every port delay set to 0 at its clock port
# The model's arcs start and end at the clock ports, so both sides of a comparison time the port
# paths from there. With keep_derates 0 the derates are left out too, and with keep_drivers 0 the
# driving cells, for writing a model.
proc write_port_sdc {source target keep_derates {keep_drivers 1}} {
    set channel [open $source]
    set kept {}
    set port_delays {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(input|output)_delay .*-clock (\S+) .*(\[get_ports .*\])$} $line -> direction clock ports]} {
            lappend port_delays "set_${direction}_delay 0 -clock $clock $ports"
        } elseif {!$keep_derates && [string match set_timing_derate* $line]} {
            continue
        } elseif {!$keep_drivers && [string match set_driving_cell* $line]} {
            continue
        } else {
            lappend kept $line
        }
    }
    close $channel
    if {![llength $port_delays]} {
        error "no port delays in $source"
    }
    set channel [open $target w]
    puts $channel [join [concat $kept [lsort -unique $port_delays]] \n]
    close $channel
}

# Read the model of vshader inside a wrapper of the block's ports, named after the netlist's ports
# The wrapper is written to the given path and linked as the top.
proc read_model_wrapper {netlist wrapper} {
    set channel [open $netlist]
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
    if {![llength $names]} {
        error "no port declarations in $netlist"
    }
    set channel [open $wrapper w]
    puts $channel "module vshader_model_top ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  vshader u_model ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design vshader_model_top
}
