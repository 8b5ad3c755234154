# Clock tree slew check

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
source $project/constraints/grade_change.tcl

set slew_limit $grade_max_transition_clock
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
    set slew_limit $::env(CLOCK_SLEW_LIMIT)
}
set modes {func shift}
if {[info exists ::env(CHECK_MODES)]} {
    set modes $::env(CHECK_MODES)
}
set corners {slow fast}
if {[info exists ::env(CHECK_CORNERS)]} {
    set corners $::env(CHECK_CORNERS)
}
set shown 10

# Measure one mode and corner
# Each pair runs in a session of its own, because a second SDC or corner in one session mixes
# constraints and latencies.
if {[info exists ::env(CLOCK_CHECK_SCENE)]} {
    lassign [split $::env(CLOCK_CHECK_SCENE) :] mode corner
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set cell_files [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
    set macro_files [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]

    # Read the design and its libraries
    read_db $::env(CHECK_DB)
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_files $corner].lib
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [lsearch $macros [$master getName]] < 0} {
            lappend macros [$master getName]
        }
    }
    foreach macro $macros {
        read_liberty $platform/lib/${macro}_[dict get $macro_files $corner].lib
    }

    # Read the mode's constraints as sign-off does
    cd $project
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) $corner
    source constraints/vshader_$mode.sdc
    set_propagated_clock [all_clocks]

    # Annotate parasitics
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        read_spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }

    # Collect every pin of the clock network
    set pins {}
    foreach clock_port [get_ports {clk reg_clk}] {
        lappend pins $clock_port
    }
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [sta::find_pin $name]
            if {$pin eq ""} {
                puts "ERROR pin $name not found in the timing graph"
                exit 1
            }
            lappend pins $pin
        }
    }

    # Read each pin's slew
    set slews {}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            puts "ERROR no slew at [get_full_name $pin]"
            exit 1
        }
        lappend slews [list $slew [get_full_name $pin]]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    foreach entry $slews {
        if {[lindex $entry 0] > $slew_limit} {
            incr over
        }
    }
    foreach entry [lrange $slews 0 [expr {$shown - 1}]] {
        puts [format "  %.3f ns  %s" {*}$entry]
    }
    puts [format "SCENE %s %s pins %d over %d worst %.3f" $mode $corner [llength $slews] $over \
        [lindex $slews 0 0]]
    exit 0
}

# Run each mode and corner
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL  no database in CHECK_DB"
    puts "0 passed, 1 failed"
    exit 1
}
puts "Clock slew limit $slew_limit ns on $::env(CHECK_DB)"
set passed 0
set failed 0
foreach mode $modes {
    foreach corner $corners {
        puts "Checking $mode at $corner"
        set ::env(CLOCK_CHECK_SCENE) $mode:$corner
        set status [catch {exec openroad -no_init -no_splash -threads 1 -exit $script 2>@1} output]
        unset ::env(CLOCK_CHECK_SCENE)
        set result ""
        foreach line [split $output \n] {
            if {[regexp {^  [0-9.]+ ns  } $line] || [regexp {^ERROR} $line]} {
                puts $line
            }
            if {[regexp {^SCENE } $line]} {
                set result $line
            }
        }
        if {$status != 0 || $result eq ""} {
            puts "FAIL  $mode $corner: the session ended without a result"
            puts [join [lrange [split $output \n] end-5 end] \n]
            incr failed
            continue
        }
        lassign $result - - - - pins - over - worst
        if {$over > 0} {
            puts "FAIL  $mode $corner: $over of $pins clock pins over $slew_limit ns, worst $worst ns"
            incr failed
        } else {
            puts "PASS  $mode $corner: $pins clock pins, worst $worst ns"
            incr passed
        }
    }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
