# Clock arrival at the registers, one corner

proc fail {text} {
    puts "clock_arrival: FAIL: $text"
    exit 1
}
foreach name {ARRIVAL_DB ARRIVAL_SPEF ARRIVAL_CORNER ARRIVAL_RESULT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(ARRIVAL_CORNER)
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
switch -- $corner {
    slow {
        set cell_view slow_1p08V_125C
        set sram_view slow_1p08V_125C
    }
    typical {
        set cell_view typ_1p20V_25C
        set sram_view typ_1p20V_25C
    }
    fast {
        set cell_view fast_1p32V_m40C
        set sram_view fast_1p32V_m55C
    }
    default {
        fail "unknown corner $corner"
    }
}

# Read the final layout at this corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $sram_views/${macro}_$sram_view.lib
}
read_db $::env(ARRIVAL_DB)
set spef [string map [list CORNER $corner] $::env(ARRIVAL_SPEF)]
if {![file exists $spef]} {
    fail "no parasitics $spef"
}

# Read the functional constraints with this corner's derates
cd $project
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $corner
source constraints/vshader_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Find the register and SRAM clock pins of each clock
# Clock gates, buffers and inverters are part of the tree, so their pins are not sinks.
set sinks [dict create clk {} reg_clk {}]
set sink_of_cell [dict create]
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [regexp {^sg13g2_(buf|inv)_[0-9]+$|^sg13g2_s?lgcp_} [$master getName]]} {
            continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![get_property $pin is_register_clock]} {
            continue
        }
        foreach clock {clk reg_clk} {
            if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
                dict lappend sinks $clock $pin
                dict set sink_of_cell [[$iterm getInst] getName] [list $clock $pin]
            }
        }
    }
}

# Find the registers on port paths
# Data ports only, since the scan, test, clock and reset pins carry no port budget. The search goes
# through the little logic between a port and its register, forward from each input and back from
# each output.
set block [ord::get_db_block]
set port_cells [dict create]
set visited [dict create]
proc search {net direction depth} {
    if {$net eq "NULL" || $depth > 30 || [dict exists $::visited $direction[$net getName]]} {
        return
    }
    dict set ::visited $direction[$net getName] 1
    foreach iterm [$net getITerms] {
        if {($direction eq "forward") != [$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::sink_of_cell [$inst getName]]} {
            dict set ::port_cells [$inst getName] 1
            continue
        }
        foreach next [$inst getITerms] {
            if {($direction eq "forward" && [$next isOutputSignal]) || ($direction ne "forward" && [$next isInputSignal])} {
                search [$next getNet] $direction [expr {$depth + 1}]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {![regexp {^(attr_|vtx_|reg_(req|we|addr|wdata|ack|rdata))} [$bterm getName]]} {
        continue
    }
    search [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}] 0
}

# Measure each clock
# A register's arrival is midway between its early and late arrival, as the port budgets count it.
proc middle {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no arrival at [get_full_name $pin]"
    }
    return [expr {($late + $early) / 2.0}]
}
set figures [list $corner]
foreach clock {clk reg_clk} {
    set pins [dict get $sinks $clock]
    if {[llength $pins] == 0} {
        fail "no register clock pins of $clock"
    }
    set late_arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set latest [tcl::mathfunc::max {*}$late_arrivals]
    set earliest [tcl::mathfunc::min {*}$late_arrivals]
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [middle $pin]}]
    }
    set mean [expr {$sum / [llength $pins]}]
    set port_count 0
    set spread 0.0
    dict for {cell entry} $sink_of_cell {
        lassign $entry cell_clock pin
        if {$cell_clock ne $clock || ![dict exists $port_cells $cell]} {
            continue
        }
        incr port_count
        set spread [expr {max($spread, abs([middle $pin] - $mean))}]
    }
    if {$port_count == 0} {
        fail "no $clock registers on port paths"
    }
    puts [format "clock_arrival: %s %s: %d clock pins, late arrival %.3f to %.3f ns, mean %.3f ns, %d port registers within %.3f ns of it" \
        $corner $clock [llength $pins] $earliest $latest $mean $port_count $spread]
    lappend figures [format %.3f $earliest] [format %.3f $latest] [format %.3f $mean] $port_count [format %.3f $spread]
}

# Write the figures
set channel [open $::env(ARRIVAL_RESULT) w]
puts $channel [join $figures \t]
close $channel
