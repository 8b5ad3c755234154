# Pin placement

source $::env(HOOK_DIR)/lookup.tcl
set srams [sram_instances [ord::get_db_block]]

# Return the free span of a side edge between a buffer group and the SRAM above it
proc edge_span {srams group_member north_member} {
    set bottom [lindex [box_um [dict get $srams $group_member]] 3]
    set top [lindex [box_um [dict get $srams $north_member]] 1]
    return [format "%.2f-%.2f" [expr {$bottom + 10.0}] [expr {$top - 10.0}]]
}

# Attribute stream on the west edge, above the input columns, where the channels open
set attr_pins {}
set vtx_pins {}
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match attr_* [$port getName]]} {
        lappend attr_pins [$port getName]
    } elseif {[string match vtx_* [$port getName]]} {
        lappend vtx_pins [$port getName]
    }
}
set_io_pin_constraint -pin_names $attr_pins -region left:[edge_span $srams u_in_ram_a_lo u_code_ram]

# Vertex stream on the east edge, above the output columns
set_io_pin_constraint -pin_names $vtx_pins -region right:[edge_span $srams u_out_ram_b_hi u_const_ram]

# North edge between the code and constant SRAMs
set gap_left [lindex [box_um [dict get $srams u_code_ram]] 2]
set gap_right [lindex [box_um [dict get $srams u_const_ram]] 0]
set gap_middle [expr {($gap_left + $gap_right) / 2}]

# Clocks at the middle of the gap, where the trunks start
set_io_pin_constraint -pin_names {clk reg_clk} \
    -region top:[format "%.2f-%.2f" [expr {$gap_middle - 10}] [expr {$gap_middle + 10}]]

# Register port, resets, test and scan across the rest of the gap
set north {}
foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match attr_* $name] || [string match vtx_* $name] || $name in {clk reg_clk}} {
        continue
    }
    lappend north $name
}
set_io_pin_constraint -pin_names $north -region top:[format "%.2f-%.2f" $gap_left $gap_right]
puts "pin_place: [llength $north] pins on the north edge between [format %.2f $gap_left] and [format %.2f $gap_right]"
