# Clock tree zones

# A clock net whose pins lie in two zones below the columns (flow/zones.tcl) crosses a column on
# Metal5, where the router finds few tracks and the trunk rule does not fit. For each such net, the
# driver is copied once for each other zone, and the copy takes that zone's loads. A copy that
# drives leaf sinks is placed at their centre. A copy that drives tree cells in a channel is placed in the channel's
# mouth above the columns, so that the trunk runs down the channel on Metal4. A copy has the
# driver's cell and input, so no sink gains a stage. A driver keeps the zone with the most loads
# when it stands above the columns, and moves to it when no load is left in its own zone.
source $::env(HOOK_DIR)/cts_trunks.tcl
source $::env(HOOK_DIR)/zones.tcl
set block $::block
set dbu [$block getDbUnitsPerMicron]

# Narrow zones take their trunks through the mouth
set ::mouth_width [expr {150 * $dbu}]
set ::mouth_height [expr {30 * $dbu}]

# Copy a net's driver for some of its loads
proc copy_driver {driver loads name x y} {
    set original [$driver getInst]
    set copy [odb::dbInst_create $::block [$original getMaster] ${name}]
    foreach input [$original getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
    }
    set copy_net [odb::dbNet_create $::block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    return $copy
}

# Return the place for a driver of some loads in a zone
# Sinks take their driver at their centre. Tree cells in a narrow zone take it in the zone's mouth.
proc zone_place {loads zone} {
    set trunk 0
    set x_sum 0
    set y_sum 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        if {[is_tree_cell [[$iterm getInst] getMaster]]} {
            set trunk 1
        }
    }
    set x [expr {$x_sum / [llength $loads]}]
    set y [expr {$y_sum / [llength $loads]}]
    lassign [zone_span $zone] left right
    if {$trunk && $right - $left < $::mouth_width} {
        set x [expr {($left + $right) / 2}]
        set y [expr {$::column_top + $::mouth_height}]
    }
    return [list $x $y]
}

# Place a driver inside a zone's span, its whole width clear of the columns
proc place_in_zone {inst x y zone} {
    lassign [zone_span $zone] left right
    set width [[$inst getMaster] getWidth]
    set margin [expr {[[ord::get_db_block] getDbUnitsPerMicron] * 2}]
    set x [expr {min(max($x, $left + $margin), $right - $width - $margin)}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
}

# Split the nets until none joins two zones
if {![info exists ::zone_copies]} {
    set ::zone_copies 0
}
set copies 0
for {set pass 1} {$pass <= 16} {incr pass} {
    set split 0
    foreach net [clock_network_nets $block {clk reg_clk}] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_zone [pin_zone $driver]
        set by_zone [zone_loads $net $driver_zone]

        # Keep the largest zone on a driver above the columns, or on a driver left with no load of
        # its own zone, which then moves to that zone
        set kept 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [pin_zone $iterm] in [list -1 $driver_zone]} {
                incr kept
            }
        }
        if {($driver_zone < 0 || $kept == 0) && [dict size $by_zone] > 0} {
            set home [largest_zone $by_zone]
            if {$driver_zone >= 0} {
                lassign [zone_place [dict get $by_zone $home] $home] x y
                place_in_zone [$driver getInst] $x $y $home
                incr split
            }
            dict unset by_zone $home
        }
        dict for {zone loads} $by_zone {
            lassign [zone_place $loads $zone] x y
            while {[$block findInst zone_${::zone_copies}_[[$driver getInst] getName]] ne "NULL"} {
                incr ::zone_copies
            }
            set name zone_${::zone_copies}_[[$driver getInst] getName]
            place_in_zone [copy_driver $driver $loads $name $x $y] $x $y $zone
            if {$pass > 3} {
                puts "cts_zones: [$net getName] from zone $driver_zone, [llength $loads] loads in zone $zone"
            }
            incr copies
            incr split
        }
    }
    puts "cts_zones: pass $pass split $split clock nets"
    if {$split == 0} {
        break
    }
}
if {$split != 0} {
    utl::error FLW 940 "clock nets still join two zones after [expr {$pass - 1}] passes"
}
puts "cts_zones: $copies driver copies, no clock net joins two zones below the columns"
