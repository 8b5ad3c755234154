# Zones below the SRAM columns

# Below the columns' top, the SRAM columns cut the core into zones: each channel, each gap and the
# middle. A net whose pins lie in two zones there must cross a column on Metal5, where the global
# router finds few tracks, or detour through the mouths.
set ::block [ord::get_db_block]

# Find the column edges and the columns' top
set ::column_edges {}
set ::column_top 0
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 MXR90}} {
        set box [$inst getBBox]
        lappend ::column_edges [$box xMin] [$box xMax]
        set ::column_top [expr {max($::column_top, [$box yMax])}]
    }
}
set ::column_edges [lsort -integer $::column_edges]

# Return the zone of a point, or -1 above the columns
# Zones count the spans between column edges, so odd zones lie inside a column. A point inside a
# column, such as an SRAM pin, belongs to the span beside the nearer edge.
proc point_zone {x y} {
    if {$y >= $::column_top} {
        return -1
    }
    set zone 0
    foreach edge $::column_edges {
        if {$x < $edge} {
            break
        }
        incr zone
    }
    if {$zone % 2} {
        set left [lindex $::column_edges [expr {$zone - 1}]]
        set right [lindex $::column_edges $zone]
        incr zone [expr {$x - $left < $right - $x ? -1 : 1}]
    }
    return $zone
}

# Return the zone of a pin
proc pin_zone {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [point_zone $x $y]
}

# Return a net's loads below the columns outside its driver's zone, by zone
proc zone_loads {net driver_zone} {
    set by_zone [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set zone [pin_zone $iterm]
        if {$zone >= 0 && $zone != $driver_zone} {
            dict lappend by_zone $zone $iterm
        }
    }
    return $by_zone
}

# Return the zone with the most loads
proc largest_zone {by_zone} {
    set home ""
    dict for {zone loads} $by_zone {
        if {$home eq "" || [llength $loads] > [llength [dict get $by_zone $home]]} {
            set home $zone
        }
    }
    return $home
}

# Return a zone's span, the core's edges closing the outer zones
proc zone_span {zone} {
    set core [$::block getCoreArea]
    set left [expr {$zone > 0 ? [lindex $::column_edges [expr {$zone - 1}]] : [$core xMin]}]
    set right [expr {$zone < [llength $::column_edges] ? [lindex $::column_edges $zone] : [$core xMax]}]
    return [list $left $right]
}
