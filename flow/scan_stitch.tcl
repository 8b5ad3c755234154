# Scan chains

set block [ord::get_db_block]
set chain_count 8

# Sort the scan flops by clock
set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[$inst findITerm SCD] eq "NULL" || $clock_pin eq "NULL"} {
        continue
    }
    set clocks [get_full_name [get_property [sta::find_pin [$clock_pin getName]] clocks]]
    switch -- $clocks {
        clk {lappend core_flops $inst}
        reg_clk {lappend port_flops $inst}
        default {utl::error FLW 911 "[$inst getName] is clocked by '$clocks', expected clk or reg_clk"}
    }
}
set flop_count [expr {[llength $core_flops] + [llength $port_flops]}]
puts "scan_stitch: [llength $core_flops] clk flops, [llength $port_flops] reg_clk flops"

# Order the core flops by place
# Cut the core into one vertical strip a chain. Beside the SRAM columns, a strip holds separate
# zones (a channel, a gap, the middle) that meet only above the columns, so the chain visits each
# zone as a loop, down its west half and back up its east half, and passes from zone to zone
# through the flops above the columns in order of x. No scan net then crosses a column.
proc center_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc center_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc serpentine {insts} {
    set by_x [lsort -command {apply {{a b} {expr {[center_x $a] - [center_x $b]}}}} $insts]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -decreasing -command {apply {{a b} {expr {[center_y $a] - [center_y $b]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -command {apply {{a b} {expr {[center_y $a] - [center_y $b]}}}} [lrange $by_x $half end]]
    return [concat $down $up]
}

# Return a flop's zone below the columns (flow/zones.tcl), or -1 above them
source $::env(HOOK_DIR)/zones.tcl
proc zone {inst} {
    return [point_zone [center_x $inst] [center_y $inst]]
}

# Order one chain's flops by zone
# Above the columns the flops run in bins of 20 um of x, up one bin and down the next.
proc zone_order {insts} {
    set bin_width [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set zones [dict create]
    set bins [dict create]
    foreach inst $insts {
        set zone [zone $inst]
        if {$zone < 0} {
            dict lappend bins [expr {[center_x $inst] / $bin_width}] $inst
        } else {
            dict lappend zones $zone $inst
        }
    }
    set items {}
    dict for {bin members} $bins {
        set direction [expr {$bin % 2 ? "-decreasing" : "-increasing"}]
        set sorted [lsort $direction -command {apply {{a b} {expr {[center_y $a] - [center_y $b]}}}} $members]
        lappend items [list [expr {($bin * 2 + 1) * $bin_width / 2}] $sorted]
    }
    dict for {zone members} $zones {
        set left [tcl::mathfunc::min {*}[lmap inst $members {center_x $inst}]]
        set right [tcl::mathfunc::max {*}[lmap inst $members {center_x $inst}]]
        lappend items [list [expr {($left + $right) / 2}] [serpentine $members]]
    }
    set order {}
    foreach item [lsort -integer -index 0 $items] {
        lappend order {*}[lindex $item 1]
    }
    return $order
}

# Balance the chains
# The reg_clk flops form the tail of the last chain behind a lockup latch, so that chain takes
# fewer core flops.
set base_length [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set core_sorted [lsort -command {apply {{a b} {expr {[center_x $a] - [center_x $b]}}}} $core_flops]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base_length + ($chain < $longer)}]
    if {$chain == $chain_count - 1} {
        set length [expr {$length - [llength $port_flops]}]
    }
    set members [lrange $core_sorted $start [expr {$start + $length - 1}]]
    incr start $length
    lappend chains [zone_order $members]
}
set last [expr {$chain_count - 1}]
lset chains $last [concat [lindex $chains $last] [serpentine $port_flops]]

# Keep synchronizers off the chain ends
# A chain that ends on a synchronizer's first stage drives its scan output from a metastable flop.
# Swap such an end with the nearest flop of the same clock before it that is no first stage.
source $::env(HOOK_DIR)/lookup.tcl
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set end [expr {[llength $members] - 1}]
    set first 0
    if {$chain == $last && [llength $port_flops]} {
        set first [expr {[llength $members] - [llength $port_flops]}]
    }
    for {set index $end} {$index >= $first && [is_first_stage [lindex $members $index]]} {incr index -1} {}
    if {$index < $first} {
        utl::error FLW 912 "chain $chain ends in first synchronizer stages only"
    }
    if {$index != $end} {
        set swapped [lindex $members $index]
        lset members $index [lindex $members $end]
        lset members $end $swapped
        lset chains $chain $members
    }
}

# Return the net on an instance pin, making one when the pin is open
proc pin_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Return the net on a port, dropping the tie cell that the RTL put there
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 913 "no port $name"
    }
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    return $net
}

# Enable every flop's scan input from scan_en
set enable_net [[$block findBTerm scan_en] getNet]
foreach inst [concat $core_flops $port_flops] {
    [$inst findITerm SCE] connect $enable_net
}

# Add the lockup latch
# The latch passes the last core flop's bit on the low phase of clk, so the reg_clk flops that
# follow capture it half a cycle later than a direct connection would give them.
set last_members [lindex $chains $last]
set first_port_flop ""
if {[llength $port_flops]} {
    set first_port_flop [lindex $last_members end-[expr {[llength $port_flops] - 1}]]
    set tail [lindex $last_members end-[llength $port_flops]]
    set lockup [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_latch]
    set lockup_tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
    [$lockup findITerm GATE_N] connect [[$block findBTerm clk] getNet]
    [$lockup findITerm RESET_B] connect [pin_net $block $lockup_tie L_HI]
    foreach inst [list $lockup $lockup_tie] {
        $inst setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
        $inst setPlacementStatus PLACED
    }
}

# Stitch each chain from its scan input to its scan output
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $input_port connect $previous
    }
    set members [lindex $chains $chain]
    foreach inst $members {
        if {$inst eq $first_port_flop} {
            [$lockup findITerm D] connect $previous
            set previous [pin_net $block $lockup Q]
        }
        [$inst findITerm SCD] connect $previous
        set previous [pin_net $block $inst Q]
    }
    set output_net [port_net $block "scan_out\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    $output_port disconnect
    $output_port connect $previous
    if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
        odb::dbNet_destroy $output_net
    }
    puts [format "scan_stitch: chain %d, %d flops, ends on %s" $chain [llength $members] [[lindex $members end] getName]]
}
