# Hand-off timing model, as write_timing_model writes it
#
# Writes the model of one mode and corner to HANDOFF_RAW_LIBERTY from the netlist, the parasitics
# and the mode's hand-off constraints with every port delay at its clock port, without the derates
# and the driving cells. write_timing_model leaves out set_timing_derate, and it counts a port's
# driving cell into the port's arcs, which a top adds again with its own driver.
# scripts/handoff_model_fit.py then moves the arcs to the netlist's port paths in the hand-off
# context.

proc fail {text} {
    puts "handoff_liberty: FAIL: $text"
    exit 1
}
foreach name {HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_LIBRARY HANDOFF_RAW_LIBERTY} {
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

set port_sdc [file rootname $::env(HANDOFF_RAW_LIBERTY)]_ports.sdc
write_port_sdc $::env(HANDOFF_SDC) $port_sdc 0 0
if {[catch {read_sdc $port_sdc} message]} {
    fail "$port_sdc: $message"
}
read_spef $::env(HANDOFF_SPEF)
sta::set_recovery_removal_checks_enabled 1

file delete -force $::env(HANDOFF_RAW_LIBERTY)
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name vshader $::env(HANDOFF_RAW_LIBERTY)
if {![file exists $::env(HANDOFF_RAW_LIBERTY)] || [file size $::env(HANDOFF_RAW_LIBERTY)] == 0} {
    fail "no model written to $::env(HANDOFF_RAW_LIBERTY)"
}
puts "handoff_liberty: wrote $::env(HANDOFF_RAW_LIBERTY)"
