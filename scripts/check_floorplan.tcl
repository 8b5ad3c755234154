# Floorplan and scan check

# Inputs
foreach name {CHECK_DB CHECK_SETTINGS LOGIC_AREA} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_floorplan: FAIL: $name is not set"
        exit 1
    }
}
set tolerance_pct 1.5
set target_pct 52.0
set grid_slack 4.0

set failures 0
set checks 0

# Record one check and print its outcome
proc check {name passed detail} {
    global failures checks
    incr checks
    if {$passed} {
        puts "check_floorplan: ok    $name: $detail"
    } else {
        incr failures
        puts "check_floorplan: FAIL  $name: $detail"
    }
}

# Read the flow settings
set settings [dict create]
foreach path $::env(CHECK_SETTINGS) {
    if {![file readable $path]} {
        puts "check_floorplan: FAIL: cannot read $path"
        exit 1
    }
    set settings_file [open $path]
    foreach line [split [read $settings_file] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $settings_file
}
foreach key {CORE_AREA DIE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $key]} {
        puts "check_floorplan: FAIL: no $key in $::env(CHECK_SETTINGS)"
        exit 1
    }
}

# Read the database
puts "check_floorplan: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Outline
lassign [dict get $settings CORE_AREA] left bottom right top
check "core outline" [expr {abs($core_left - $left) < $grid_slack && abs($core_right - $right) < $grid_slack \
    && abs($core_bottom - $bottom) < $grid_slack && abs($core_top - $top) < $grid_slack}] \
    [format "%.2f x %.2f um, set %s" $core_width $core_height [dict get $settings CORE_AREA]]
lassign [dict get $settings DIE_AREA] left bottom right top
check "die outline" [expr {abs([um [$die xMin]] - $left) < 0.01 && abs([um [$die yMin]] - $bottom) < 0.01 \
    && abs([um [$die xMax]] - $right) < 0.01 && abs([um [$die yMax]] - $top) < 0.01}] \
    [format "%.2f x %.2f um, set %s" [um [$die dx]] [um [$die dy]] [dict get $settings DIE_AREA]]
set aspect [expr {$core_width / $core_height}]
check "core aspect" [expr {abs($aspect - 1.5) < 0.015}] [format "%.3f, target 1.5" $aspect]

# Utilization
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set start_pct [expr {100.0 * ($::env(LOGIC_AREA) + $macro_area) / $core_area}]
check "floorplan utilization" [expr {abs($start_pct - $target_pct) <= $tolerance_pct}] \
    [format "%.1f%% from %.0f um2 synthesized and %.0f um2 of SRAM, target %.0f%% within %.1f points" \
        $start_pct $::env(LOGIC_AREA) $macro_area $target_pct $tolerance_pct]
puts [format "check_floorplan: note  utilization in the database is %.1f%% (%.0f um2 of cells)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area]

# SRAMs
source flow/lookup.tcl
source flow/sram_layout.tcl
set srams [sram_instances $block]
set channel $sram_channel
set outer_halo $sram_outer_halo
set pin_halo $sram_pin_halo
check "SRAM count" [expr {[dict size $srams] == 10}] "[dict size $srams] found, 10 expected"

# Return the halo of each edge in the placed frame as {left bottom right top}
proc placed_halo {orientation} {
    global outer_halo pin_halo
    switch $orientation {
        R0 { return [list $outer_halo $pin_halo $outer_halo $outer_halo] }
        MX { return [list $outer_halo $outer_halo $outer_halo $pin_halo] }
        R90 { return [list $outer_halo $outer_halo $pin_halo $outer_halo] }
        MXR90 { return [list $pin_halo $outer_halo $outer_halo $outer_halo] }
    }
    return [list $outer_halo $outer_halo $outer_halo $outer_halo]
}

set boxes [dict create]
foreach {wrapper master_name column side orientation} $sram_layout {
    if {![dict exists $srams $wrapper]} {
        check "SRAM $wrapper" 0 "not found"
        continue
    }
    set inst [dict get $srams $wrapper]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    dict set boxes $wrapper [list $x0 $y0 $x1 $y1]
    check "SRAM $wrapper master" [expr {[[$inst getMaster] getName] eq $master_name}] [[$inst getMaster] getName]
    check "SRAM $wrapper orientation" [expr {[$inst getOrient] eq $orientation}] "[$inst getOrient], expected $orientation"
    check "SRAM $wrapper fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]

    # Flat SRAMs sit in the north corners, and each group's outer column at its side edge
    if {$side eq "west"} {
        set edge_gap [expr {$x0 - $core_left}]
    } else {
        set edge_gap [expr {$core_right - $x1}]
    }
    if {$column eq "north"} {
        check "SRAM $wrapper $side edge" [expr {abs($edge_gap) < $grid_slack}] [format "%.2f um from the core edge" $edge_gap]
        check "SRAM $wrapper north edge" [expr {abs($core_top - $y1) < $grid_slack}] \
            [format "%.2f um from the core edge" [expr {$core_top - $y1}]]
    } else {
        check "SRAM $wrapper south edge" [expr {abs($y0 - $core_bottom) < $grid_slack}] \
            [format "%.2f um from the core edge" [expr {$y0 - $core_bottom}]]
        if {$column == 0} {
            check "SRAM $wrapper $side edge" [expr {$edge_gap > -0.01 && $edge_gap <= $grid_strap_pitch}] \
                [format "%.2f um from the core edge, at most one strap pitch" $edge_gap]
        }
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        check "SRAM $wrapper halo" 0 "none"
    } else {
        set halo_um [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
        check "SRAM $wrapper halo" [expr {$halo_um == [list $outer_halo $pin_halo $outer_halo $outer_halo]}] \
            "left, pin edge, right, top $halo_um um"
    }
}

# Channels and the gaps between pairs
# A channel or gap may be wider than planned by up to one strap pitch, which the floorplan uses to
# put the grid's straps over the supply pins.
proc column_gap {boxes west east} {
    return [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
}
foreach {west east} $sram_pairs {
    if {![dict exists $boxes $west] || ![dict exists $boxes $east]} {
        continue
    }
    set gap [column_gap $boxes $west $east]
    check "channel $west to $east" [expr {$gap > $channel - 0.01 && $gap <= $channel + $grid_strap_pitch}] \
        [format "%.2f um, %.0f um planned" $gap $channel]
    set span_left [expr {[lindex [dict get $boxes $west] 2] + $pin_halo}]
    set span_right [expr {[lindex [dict get $boxes $east] 0] - $pin_halo}]
    set span_bottom [lindex [dict get $boxes $west] 1]
    set span_top [lindex [dict get $boxes $west] 3]
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box yMin]] >= $span_bottom && [um [$box yMax]] <= $span_top
            && [um [$box xMin]] <= $span_left + $grid_slack && [um [$box xMax]] >= $span_right - $grid_slack} {
            set rows [expr {$rows + [um [$box dy]]}]
        }
    }
    set min_rows [expr {0.95 * ($span_top - $span_bottom)}]
    check "rows in channel $west to $east" [expr {$rows >= $min_rows}] \
        [format "%.2f um of rows across the channel, at least %.2f um" $rows $min_rows]
}
foreach {west east} $sram_pair_gaps {
    if {![dict exists $boxes $west] || ![dict exists $boxes $east]} {
        continue
    }
    set gap [column_gap $boxes $west $east]
    check "gap $west to $east" [expr {$gap > $channel - 0.01 && $gap <= $channel + $grid_strap_pitch}] \
        [format "%.2f um, %.0f um planned" $gap $channel]
}

# Supply of the upright SRAMs
# Via stacks from the TopMetal1 straps land on the Metal4 supply pins. VDD needs some over the
# VDDARRAY! part of the column, VSS some anywhere on it.
proc pin_vias {net_name x0 y0 x1 y1} {
    global block
    set found 0
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        return 0
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set via [$wire getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "Metal4"} {
                continue
            }
            if {[um [$wire xMin]] >= $x0 && [um [$wire xMax]] <= $x1 && [um [$wire yMin]] >= $y0 && [um [$wire yMax]] <= $y1} {
                incr found
            }
        }
    }
    return $found
}
foreach {wrapper master_name column side orientation} $sram_layout {
    if {$column eq "north" || ![dict exists $boxes $wrapper]} {
        continue
    }
    lassign [dict get $boxes $wrapper] x0 y0 x1 y1
    if {$orientation eq "R90"} {
        set array_x0 $x0
        set array_x1 [expr {$x1 - $sram_array_supply_start}]
    } else {
        set array_x0 [expr {$x0 + $sram_array_supply_start}]
        set array_x1 $x1
    }
    set vdd [pin_vias VDD $array_x0 $y0 $array_x1 $y1]
    set vss [pin_vias VSS $x0 $y0 $x1 $y1]
    check "SRAM $wrapper supply" [expr {$vdd > 0 && $vss > 0}] "$vdd VDD vias on the VDDARRAY! part, $vss VSS vias"
}

# Keep-outs
# No row reaches into an SRAM or its halo, taken in the placed frame, so no legal cell can.
set keepouts {}
dict for {wrapper inst} $srams {
    set box [$inst getBBox]
    lassign [placed_halo [$inst getOrient]] left_halo bottom_halo right_halo top_halo
    lappend keepouts [list $wrapper [expr {[um [$box xMin]] - $left_halo}] [expr {[um [$box yMin]] - $bottom_halo}] \
        [expr {[um [$box xMax]] + $right_halo}] [expr {[um [$box yMax]] + $top_halo}]]
}
proc overlaps {x0 y0 x1 y1 keepout} {
    lassign $keepout name left bottom right top
    set epsilon 0.001
    return [expr {$x0 < $right - $epsilon && $x1 > $left + $epsilon && $y0 < $top - $epsilon && $y1 > $bottom + $epsilon}]
}
set row_hits {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
        if {[overlaps [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $keepout]} {
            lappend row_hits "[$row getName] in [lindex $keepout 0]"
        }
    }
}
check "rows outside keep-outs" [expr {[llength $row_hits] == 0}] "[llength $row_hits] rows inside [lrange $row_hits 0 2]"
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
check "cells placed" [expr {$unplaced == 0}] "$unplaced unplaced"

# Pins
proc pin_box {port} {
    set found {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            lappend found [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return $found
}
proc span_of {boxes lower upper} {
    return [list [lindex [dict get $boxes $lower] 3] [lindex [dict get $boxes $upper] 1]]
}
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
set max_level [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set misplaced {}
set unplaced_pins {}
set high_pins {}
set signal_ports 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    set name [$port getName]
    set shapes [pin_box $port]
    if {![llength $shapes]} {
        lappend unplaced_pins $name
        continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {[[$tech findLayer $layer] getRoutingLevel] > $max_level} {
        lappend high_pins "$name on $layer"
    }
    set y [expr {($y0 + $y1) / 2}]
    set x [expr {($x0 + $x1) / 2}]
    if {[string match attr_* $name]} {
        set span [span_of $boxes u_in_ram_a_lo u_code_ram]
        set placed [expr {abs($x0 - $die_left) < 0.01 && $y >= [lindex $span 0] && $y <= [lindex $span 1]}]
    } elseif {[string match vtx_* $name]} {
        set span [span_of $boxes u_out_ram_b_hi u_const_ram]
        set placed [expr {abs($x1 - $die_right) < 0.01 && $y >= [lindex $span 0] && $y <= [lindex $span 1]}]
    } else {
        set gap_left [lindex [dict get $boxes u_code_ram] 2]
        set gap_right [lindex [dict get $boxes u_const_ram] 0]
        set placed [expr {abs($y1 - $die_top) < 0.01 && $x >= $gap_left && $x <= $gap_right}]
    }
    if {!$placed} {
        lappend misplaced [format "%s at %.2f %.2f" $name $x $y]
    }
}
check "pins placed" [expr {[llength $unplaced_pins] == 0}] "[llength $unplaced_pins] of $signal_ports unplaced [lrange $unplaced_pins 0 4]"
check "pin sides" [expr {[llength $misplaced] == 0}] \
    "attributes west and vertices east above their SRAM columns, the rest north between the north SRAMs: [llength $misplaced] off [lrange $misplaced 0 4]"
check "pin layers" [expr {[llength $high_pins] == 0}] "[llength $high_pins] above [dict get $settings MAX_ROUTING_LAYER] [lrange $high_pins 0 4]"

# Routing layers
set min_level [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
check "signal layers" [expr {$min_level >= 1 && $max_level <= [[$tech findLayer Metal5] getRoutingLevel]}] \
    "[dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], within Metal1 to Metal5"
set supply_layers [dict create]
set supply_pin_layers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                dict incr supply_layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach port [$net getBTerms] {
        foreach shape [pin_box $port] {
            dict incr supply_pin_layers [lindex $shape 0]
        }
    }
}
check "grid layers" [expr {![dict exists $supply_layers TopMetal2] && [dict exists $supply_layers TopMetal1] \
    && [dict exists $supply_layers Metal5] && [dict exists $supply_layers Metal1]}] \
    "shapes by layer: $supply_layers"
check "supply pins" [expr {[dict keys $supply_pin_layers] eq "TopMetal1"}] "pins by layer: $supply_pin_layers"

# Scan
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain_flops [$inst getName]
    }
}
check "scan flops" [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
    "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 2]"

# Follow each chain from its scan input through buffers, flops and the lockup latch
proc chain_inputs {net depth} {
    set found {}
    if {$net eq "NULL" || $depth > 16} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dl* $master])} {
            lappend found $iterm
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf_|dlygate)} $master]} {
            lappend found {*}[chain_inputs [[[$iterm getInst] findITerm X] getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}
proc reaches_port {net name depth} {
    if {$net eq "NULL" || $depth > 16} {
        return 0
    }
    foreach port [$net getBTerms] {
        if {[$port getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} $master]
            && [reaches_port [[[$iterm getInst] findITerm X] getNet] $name [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        check "scan chain $chain" 0 "no scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set problem ""
    while {$length <= $scan_flops} {
        set next [chain_inputs $net 0]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            set problem "net [$net getName] feeds [llength $next] chain inputs"
            break
        }
        set inst [[lindex $next 0] getInst]
        if {[[[lindex $next 0] getMTerm] getName] eq "SCD"} {
            incr length
            set last $inst
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {$problem eq "" && ![reaches_port $net "scan_out\[$chain\]" 0]} {
        set problem "does not reach scan_out\[$chain\]"
    }
    if {$problem eq "" && $last ne "" && [is_first_stage $last]} {
        set problem "ends on the synchronizer stage [$last getName]"
    }
    check "scan chain $chain" [expr {$problem eq "" && $length > 0}] "$length flops $problem"
    lappend lengths $length
}
if {[llength $lengths] == 8} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    check "scan balance" [expr {$longest - $shortest <= 1}] "chains of $shortest to $longest flops"
    check "scan coverage" [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] \
        "[tcl::mathop::+ {*}$lengths] of $scan_flops scan flops in chains"
}

# Macro legality
# Every SRAM must lie inside the core, on the manufacturing grid, and clear of every other SRAM.
set grid [$tech getManufacturingGrid]
set core_box [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$core_box xMin] && [$box yMin] >= [$core_box yMin] \
        && [$box xMax] <= [$core_box xMax] && [$box yMax] <= [$core_box yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set clear 1
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set clear 0
        }
    }
    check "SRAM [$macro getName] legal" [expr {$inside && $on_grid && $clear}] \
        "inside core $inside, on grid $on_grid, clear of other SRAMs $clear"
}

# Supply connections
# Cells that repair adds after the grid must be tied to VDD and VSS by global_connect.
set unconnected 0
set first_unconnected ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "POWER" : "GROUND"}]
        if {$net eq "NULL" || [$net getSigType] ne $expected} {
            incr unconnected
            if {$first_unconnected eq ""} {
                set first_unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
check "supply pins" [expr {$unconnected == 0}] "$unconnected supply pins on no supply net of their kind $first_unconnected"

puts "check_floorplan: $checks checks, $failures failed"
exit [expr {$failures > 0}]
