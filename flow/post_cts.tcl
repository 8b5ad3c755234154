# Timing repair after the clock tree

# Drive each clock from a strong buffer at its pin
# The tree builder puts the root at the centre of the sinks and leaves the port's own driving cell
# to drive the trunk down to it. The buffer goes in after the tree, because the builder skips a
# clock net that already has a buffer (CTS-0105).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
foreach port {clk reg_clk} {
    set pin_box [[$block findBTerm $port] getBBox]
    set x [expr {double([$pin_box xCenter]) / $dbu}]
    set y [expr {min(double([$pin_box yCenter]) / $dbu, $core_top - 10.0)}]
    insert_buffer -net $port -buffer_cell sg13g2_buf_16 -location [list $x $y] \
        -buffer_name ${port}_root_buffer -net_name ${port}_root
}

# Read the constraints again
# With the tree built, the port budgets count from the mean register clock arrival, which only a
# fresh read of the SDC can pick up. The flow drops SDC_FILE after synthesis, hence VSHADER_SDC.
set ::clock_tree_built 1
source $::env(VSHADER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose

# Give the trunks the grade's wire rule
# The rule goes on after repair, because repair_timing can stop on a clock net that carries one
# (ODB-0445). The routing layer range for clock nets applies to the nets above the leaf buffers.
source $::env(PROJECT_DIR)/constraints/grade_change.tcl
source $::env(HOOK_DIR)/cts_trunks.tcl
set trunk_widths {}
set trunk_spacings {}
foreach layer $grade_trunk_layers {
    lappend trunk_widths $layer $grade_trunk_width($layer)
    lappend trunk_spacings $layer $grade_trunk_spacing($layer)
}
create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets [clock_trunk_nets $block {clk reg_clk}]
foreach net $trunk_nets {
    $net setNonDefaultRule $trunk_rule
}
set_routing_layers -clock [join [list [lindex $grade_trunk_layers 0] [lindex $grade_trunk_layers end]] -]
puts "Clock trunk rule on [llength $trunk_nets] nets"
