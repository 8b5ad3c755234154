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
reset_aim_apply
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup and hold at both corners
# The flow's own repair after global routing is skipped (route.mk), so the electrical repair runs
# here, on placement parasitics.
repair_design_helper
repair_timing_helper

# Remove rebuffer chains and repair once more
source $::env(HOOK_DIR)/rebuffer_chains.tcl
if {[remove_rebuffer_chains] > 0} {
    estimate_parasitics -placement
    repair_timing_helper
    remove_rebuffer_chains
}

# Legalize the repair buffers
detailed_placement

# Take the new repair buffers' nets into each zone through its mouth
source $::env(HOOK_DIR)/zone_buffers.tcl
check_placement -verbose

# Define the grade's wire rule for the trunks
# flow/grt_layers.tcl puts it on the trunk nets for global routing. A trunk that joins two zones
# below the columns crosses a column on Metal5, as the plan allows, where the global router counts
# the tracks with TopMetal1 in its range.
source $::env(PROJECT_DIR)/constraints/grade_change.tcl
set trunk_widths {}
set trunk_spacings {}
foreach layer $grade_trunk_layers {
    lappend trunk_widths $layer $grade_trunk_width($layer)
    lappend trunk_spacings $layer $grade_trunk_spacing($layer)
}
create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
puts "Clock trunk rule defined for [join $grade_trunk_layers { and }]"
