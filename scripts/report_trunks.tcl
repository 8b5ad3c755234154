# Clock trunk report

set project [file dirname [file dirname [file normalize [info script]]]]
source $project/constraints/grade_change.tcl
source $project/flow/cts_trunks.tcl

set min_width $grade_trunk_width([lindex $grade_trunk_layers 0])
if {[info exists ::env(TRUNK_MIN_WIDTH)]} {
    set min_width $::env(TRUNK_MIN_WIDTH)
}
set report_file build/trunks.txt
if {[info exists ::env(TRUNK_REPORT)]} {
    set report_file $::env(TRUNK_REPORT)
}
# Pin stubs shorter than this are left out, because a pin on a lower layer must be reached
set stub_length 10.0

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL  no database in CHECK_DB"
    puts "0 passed, 1 failed"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return a net's width on a layer, from its wire rule or the layer's default
proc rule_width {net layer dbu} {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer_rule getWidth] > 0} {
            return [expr {double([$layer_rule getWidth]) / $dbu}]
        }
    }
    return [expr {double([$layer getWidth]) / $dbu}]
}

# Return the routing cell's size in database units
proc gcell_size {} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        return {0 0}
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    return [list [expr {[lindex $xs 1] - [lindex $xs 0]}] [expr {[lindex $ys 1] - [lindex $ys 0]}]]
}

# Return a net's wire segments as {layer width length}, from its routing or else its route guides
# A segment's width is the one that the net's wire rule gives the router on that layer.
proc net_segments {net dbu} {
    set segments {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set width 0
        set last {}
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                    $odb::dbWireDecoder_SHORT]} {
                set layer [$decoder getLayer]
                set width [rule_width $net $layer $dbu]
                set last {}
            } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                set last {}
            } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [$decoder getPoint]
                if {[llength $last] == 2 && $layer ne ""} {
                    set length [expr {double(abs([lindex $point 0] - [lindex $last 0]) \
                        + abs([lindex $point 1] - [lindex $last 1])) / $dbu}]
                    if {$length > 0} {
                        lappend segments [list [$layer getName] $width $length]
                    }
                }
                set last [lrange $point 0 1]
            }
        }
        return [list routed $segments]
    }
    # A guide of one routing cell is a via stack or a pin access, so it counts as a stub.
    set cell_size [gcell_size]
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set box [$guide getBox]
        set length [expr {double(max([$box dx], [$box dy])) / $dbu}]
        if {[$box dx] <= 1.5 * [lindex $cell_size 0] && [$box dy] <= 1.5 * [lindex $cell_size 1]} {
            set length 0.0
        }
        lappend segments [list [$layer getName] [rule_width $net $layer $dbu] $length]
    }
    if {[llength $segments] > 0} {
        return [list guides $segments]
    }
    return [list none {}]
}

# Measure every trunk
set trunks [clock_trunk_nets $block {clk reg_clk}]
puts "[llength $trunks] clock nets above the leaf buffers"
if {[llength $trunks] == 0} {
    puts "FAIL  no clock trunk nets found"
    puts "0 passed, 1 failed"
    exit 1
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [format "%-48s %-7s %-8s %9s %9s %s" net source layer width_um length_um verdict]
set passed 0
set failed 0
set sources [dict create]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
    lassign [net_segments $net $dbu] source segments
    dict incr sources $source
    set lengths [dict create]
    set widths [dict create]
    set bad {}
    foreach segment $segments {
        lassign $segment layer width length
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
        dict set widths $layer $width
        if {$length < $stub_length} {
            continue
        }
        if {$layer ni $grade_trunk_layers || $width < $min_width - 1e-6} {
            lappend bad [format "%s %.2f um wide, %.1f um" $layer $width $length]
        }
    }
    if {$source eq "none"} {
        lappend bad "not routed"
    }
    set verdict [expr {[llength $bad] == 0 ? "clean" : "FAIL"}]
    if {[dict size $lengths] == 0} {
        puts $report [format "%-48s %-7s %-8s %9s %9s %s" [$net getName] $source - - - $verdict]
    }
    foreach layer [lsort [dict keys $lengths]] {
        puts $report [format "%-48s %-7s %-8s %9.2f %9.1f %s" [$net getName] $source $layer \
            [dict get $widths $layer] [dict get $lengths $layer] $verdict]
    }
    if {[llength $bad] > 0} {
        incr failed
        if {$failed <= 10} {
            puts "FAIL  [$net getName]: [join $bad {, }]"
        }
    } else {
        incr passed
    }
}
close $report

# Summarize
puts "Wiring read from: [join [lmap {source count} $sources {string cat "$source $count"}] {, }]"
puts "Trunk table written to $report_file"
puts "Vias, guides of one routing cell and wires under $stub_length um are pin stubs, not counted"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
