# Core clock insertion delay and skew check

set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set latency_limit 3.0
if {[info exists ::env(CLOCK_LATENCY_LIMIT)]} {
    set latency_limit $::env(CLOCK_LATENCY_LIMIT)
}
set skew_limit 0.6
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
    set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
set clock_name clk
set shown 5
set passed 0
set failed 0

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL  no database in CHECK_DB"
    puts "0 passed, 1 failed"
    exit 1
}

# Read the design and its slow libraries
read_db $::env(CHECK_DB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macros [$master getName]] < 0} {
        lappend macros [$master getName]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}

# Read the functional constraints with the slow derates
cd $project
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) slow
source constraints/vshader_func.sdc
set_propagated_clock [all_clocks]

# Annotate parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [string map {CORNER slow} $::env(CHECK_SPEF)]
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Find the register and SRAM clock pins of the core clock
# Clock gates, buffers and inverters are part of the tree, so their pins are not sinks.
set clock [get_clocks $clock_name]
set sinks {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$|^sg13g2_s?lgcp_} [$master getName]]} {
            continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![get_property $pin is_register_clock]} {
            continue
        }
        if {[lsearch -exact [get_property $pin clocks] $clock] >= 0} {
            lappend sinks $pin
        }
    }
}
puts "Clock $clock_name has [llength $sinks] register and SRAM clock pins"
if {[llength $sinks] == 0} {
    puts "FAIL  no clock pins found"
    puts "0 passed, 1 failed"
    exit 1
}

# Read the late rising arrival at each sink
set arrivals {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "FAIL  no arrival at [get_full_name $pin]"
        puts "0 passed, 1 failed"
        exit 1
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -decreasing -index 0 $arrivals]
set latest [lindex $arrivals 0 0]
set earliest [lindex $arrivals end 0]
set skew [expr {$latest - $earliest}]

# Count the tree cells and the stages above each sink
# Stages count every buffer, inverter and clock gate between the clock port and a sink.
proc stage_count {iterm} {
    set count 0
    set net [$iterm getNet]
    while {$net ne "NULL" && $count < 100} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        incr count
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $count
}
set stages {}
foreach pin $sinks {
    lappend stages [stage_count [sta::sta_to_db_pin $pin]]
}
set stages [lsort -integer $stages]
set tree_cells 0
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            incr tree_cells
        }
    }
}
puts "Buffers and inverters on clock nets $tree_cells, stages to a sink [lindex $stages 0] to [lindex $stages end]"

# Show the extreme pins
puts "Latest arrivals"
foreach entry [lrange $arrivals 0 [expr {$shown - 1}]] {
    puts [format "  %.3f ns  %s" {*}$entry]
}
puts "Earliest arrivals"
foreach entry [lrange $arrivals end-[expr {$shown - 1}] end] {
    puts [format "  %.3f ns  %s" {*}$entry]
}

# Judge insertion delay and skew
if {$latest > $latency_limit} {
    puts [format "FAIL  insertion delay %.3f ns over %.3f ns" $latest $latency_limit]
    incr failed
} else {
    puts [format "PASS  insertion delay %.3f ns within %.3f ns" $latest $latency_limit]
    incr passed
}
if {$skew > $skew_limit} {
    puts [format "FAIL  skew %.3f ns over %.3f ns" $skew $skew_limit]
    incr failed
} else {
    puts [format "PASS  skew %.3f ns within %.3f ns" $skew $skew_limit]
    incr passed
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
