# Signal net zones

# Repair buffers go along the straight line from a driver to its loads, and legalization then puts
# a buffer that lands on a column beside it, often in another zone (flow/zones.tcl). For each signal
# net whose loads lie in a zone below the columns other than its driver's, a buffer placed in that
# zone's mouth above the columns takes those loads, so that the net leaves and enters each zone
# through its mouth. A driver above the columns keeps the zone with the most loads.
source $::env(HOOK_DIR)/zones.tcl
set block $::block
set dbu [$block getDbUnitsPerMicron]
set mouth_buffer [[ord::get_db] findMaster sg13g2_buf_4]

# Put the buffers 30 um above the columns' top, so that legalization, which spreads a mouth's
# buffers over its rows, does not push one down into the zone below
set mouth_height [expr {30 * $dbu}]
if {![info exists ::mouth_buffers]} {
    set ::mouth_buffers 0
}

# Leave the clock network alone
# Before the tree is built, the clock nets are still signal nets, and a buffer on one would make the
# tree builder balance a tree of its own behind it. After it, splitting clock nets by zone put the
# channels' sinks up to 0.8 ns late (record *Zero overflow with the trunk rule in force*).
source $::env(HOOK_DIR)/cts_trunks.tcl
set clock_nets [dict create]
foreach net [clock_network_nets $block {clk reg_clk}] {
    dict set clock_nets [$net getName] 1
}

# Take buffers that serve no pin of their zone out of it
# Legalization pushes some repair buffers of nets that pass just above a column down into a channel,
# and the net then runs down the channel and back up (67 such buffers in the east lo channel of the
# zoned placement). Such a buffer goes above the columns, at the middle of its pins.
set lifted 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
        continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
    if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL" || \
            [dict exists $clock_nets [[$output getNet] getName]]} {
        continue
    }
    set zone [pin_zone $input]
    if {$zone < 0} {
        continue
    }
    set serves 0
    set pins 0
    set x_sum 0
    set y_sum 0
    foreach iterm [concat [[$input getNet] getITerms] [[$output getNet] getITerms]] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        if {[pin_zone $iterm] == $zone} {
            set serves 1
            break
        }
        lassign [$iterm getAvgXY] found x y
        incr pins
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    if {$serves || $pins == 0} {
        continue
    }
    set y [expr {max($y_sum / $pins, $::column_top + $mouth_height)}]
    $inst setLocation [expr {round($x_sum / $pins)}] [expr {round($y)}]
    incr lifted
}
puts "signal_zones: $lifted buffers lifted out of zones they do not serve"

# Collect the loads of each net by zone
set inserted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set driver_zone [pin_zone $driver]
    set by_zone [zone_loads $net $driver_zone]
    if {[dict size $by_zone] == 0} {
        continue
    }

    # Keep the largest zone on a driver above the columns
    if {$driver_zone < 0} {
        dict unset by_zone [largest_zone $by_zone]
    }

    # Drive each other zone from a buffer in its mouth, above its loads
    dict for {zone loads} $by_zone {
        set x_sum 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            set x_sum [expr {$x_sum + $x}]
        }
        lassign [zone_span $zone] left right
        set x [expr {min(max($x_sum / [llength $loads], $left), $right)}]
        while {[$block findInst mouth_$::mouth_buffers] ne "NULL"} {
            incr ::mouth_buffers
        }
        set name mouth_$::mouth_buffers
        set buffer [odb::dbInst_create $block $mouth_buffer $name]
        [$buffer findITerm A] connect $net
        set buffer_net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $buffer_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $buffer_net
        }
        $buffer setLocation [expr {round($x)}] [expr {$::column_top + $mouth_height}]
        $buffer setPlacementStatus PLACED
        incr inserted
    }
}
puts "signal_zones: $inserted mouth buffers inserted"
