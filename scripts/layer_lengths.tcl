# Routed length of each signal net by layer
#
# Reads a routed database (DB) and writes the detailed router's length of every routed signal net
# by layer (OUT, the global router's CSV of report_wire_length), the input of fit_layer_cap.py.
# Run in the flow's environment: openroad -exit scripts/layer_lengths.tcl with DB and OUT set.

foreach name {DB OUT} {
    if {![info exists ::env($name)]} {
        error "layer_lengths: $name is not set"
    }
}
read_db $::env(DB)
set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    # Bus bits are left out: the report takes names without escapes only
    if {[string first "\[" [$net getName]] >= 0} {
        continue
    }
    lappend names [$net getName]
}
if {[llength $names] == 0} {
    error "layer_lengths: no routed signal net in $::env(DB)"
}
file delete -force $::env(OUT)
report_wire_length -net $names -detailed_route -verbose -file $::env(OUT)
if {![file exists $::env(OUT)]} {
    error "layer_lengths: report_wire_length wrote no $::env(OUT)"
}
puts "layer_lengths: [llength $names] nets written to $::env(OUT)"
