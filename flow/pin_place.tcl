# Pin placement

source $::env(HOOK_DIR)/lookup.tcl
set srams [sram_instances [ord::get_db_block]]

# Return the channel between a facing pair as a range of y
proc channel_span {srams lower upper} {
    set bottom [lindex [box_um [dict get $srams $lower]] 3]
    set top [lindex [box_um [dict get $srams $upper]] 1]
    return [format "%.2f-%.2f" $bottom $top]
}

# Expand bus bits into pin names
proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Attribute stream on the west edge, each half beside its input channel
set attr_lo [concat [bus_bits attr_data 0 63] attr_valid attr_last attr_ready]
set_io_pin_constraint -pin_names $attr_lo -region left:[channel_span $srams u_in_ram_a_lo u_in_ram_b_lo]
set_io_pin_constraint -pin_names [bus_bits attr_data 64 127] \
    -region left:[channel_span $srams u_in_ram_a_hi u_in_ram_b_hi]

# Vertex stream on the east edge, each half beside its output channel
set vtx_lo [concat [bus_bits vtx_data 0 63] vtx_valid vtx_last vtx_ready]
set_io_pin_constraint -pin_names $vtx_lo -region right:[channel_span $srams u_out_ram_a_lo u_out_ram_b_lo]
set_io_pin_constraint -pin_names [bus_bits vtx_data 64 127] \
    -region right:[channel_span $srams u_out_ram_a_hi u_out_ram_b_hi]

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
