# Port delays at the clock ports

# Copy a hand-off SDC with every port delay set to 0 at its clock port
# The model's arcs start and end at the clock ports, so both sides of a comparison time the port
# paths from there. With keep_derates 0 the derates are left out too, for a model that holds them.
proc write_port_sdc {source target keep_derates} {
    set channel [open $source]
    set kept {}
    set port_delays {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(input|output)_delay .*-clock (\S+) .*(\[get_ports .*\])$} $line -> direction clock ports]} {
            lappend port_delays "set_${direction}_delay 0 -clock $clock $ports"
        } elseif {!$keep_derates && [string match set_timing_derate* $line]} {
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
