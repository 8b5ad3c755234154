# SRAM grid finish

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Restore the halos that the grid step narrowed
foreach {name halo} $::upright_halos {
    set inst [$block findInst $name]
    odb::dbBox_destroy [$inst getHalo]
    odb::dbBox_create $inst {*}$halo
}
puts "pdn_finish: restored the halos of [expr {[llength $::upright_halos] / 2}] upright SRAMs"

# Thin the via stacks on the upright SRAMs
# A strap over an upright SRAM gets a via stack on every supply bar of its net, one every 5.6 um
# along the column on average, and the two straps of a pair then leave Metal5 no track across the
# column. Every third bar of each supply pin keeps its stack, so the stacks cover a fifth of the
# column and signals cross it on Metal5 between them.
set keep_every 3

# Return the bars of a supply pin as {bottom top left right} in the placed frame
# In R90 and MXR90 the master's x becomes the placed y from the instance's bottom edge, and the
# master's y the distance from the pin edge, which is the east edge in R90 and the west in MXR90.
proc pin_bars {inst pin_name} {
    set bars {}
    set box [$inst getBBox]
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
        foreach bar [$mpin getGeometry] {
            if {[$inst getOrient] eq "R90"} {
                set left [expr {[$box xMax] - [$bar yMax]}]
                set right [expr {[$box xMax] - [$bar yMin]}]
            } else {
                set left [expr {[$box xMin] + [$bar yMin]}]
                set right [expr {[$box xMin] + [$bar yMax]}]
            }
            lappend bars [list [expr {[$box yMin] + [$bar xMin]}] [expr {[$box yMin] + [$bar xMax]}] $left $right]
        }
    }
    return $bars
}

set doomed {}
set kept 0
foreach {name halo} $::upright_halos {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach {net_name pins} {VDD {VDD! VDDARRAY!} VSS {VSS!}} {
        # Group the net's vias over the SRAM by the bar they land on
        set rows [dict create]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                    continue
                }
                foreach pin $pins {
                    set index 0
                    foreach bar [lsort -integer -index 0 [pin_bars $inst $pin]] {
                        lassign $bar low high left right
                        if {$y >= $low && $y <= $high && $x >= $left && $x <= $right} {
                            dict lappend rows "$pin $index" $wire
                        }
                        incr index
                    }
                }
            }
        }

        # Keep every third bar of each pin that has a stack, and always its first and last
        foreach pin $pins {
            set indices {}
            dict for {key wires} $rows {
                if {[lindex $key 0] eq $pin} {
                    lappend indices [lindex $key 1]
                }
            }
            set indices [lsort -integer $indices]
            set position 0
            foreach index $indices {
                set wires [dict get $rows "$pin $index"]
                if {$position % $keep_every == 0 || $position == [llength $indices] - 1} {
                    incr kept [llength $wires]
                } else {
                    lappend doomed {*}$wires
                }
                incr position
            }
        }
    }
}
set doomed [lsort -unique $doomed]
foreach wire $doomed {
    odb::dbSBox_destroy $wire
}
set removed [llength $doomed]
puts "pdn_finish: kept $kept and removed $removed vias on the upright SRAMs' supply bars"
