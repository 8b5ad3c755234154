# Setup of the paths that pass no clear pin
# Times the final layout in func at each corner with the routed parasitics of sign-off and the mode's
# SDC as sign-off reads it, with the clear-to-output arcs off, so that a reset's assertion through a
# clear pin is not timed and every other setup path is. It reports the worst slack, the total
# negative slack and the count of endpoints that miss, once with the flow platform's cell Liberty
# (the one that sign-off reads) and once with the kit's (the one of make check-reset-timing). The
# session fails on a missing input, on a driven net without parasitics, when a path through a clear
# pin is still timed, and when no setup endpoint is found. The report fails when any corner has
# negative slack, since the specification allows none.

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set corners {slow typical fast}
if {[info exists ::env(REPORT_CORNERS)]} {
    set corners $::env(REPORT_CORNERS)
}
set libraries {platform kit}
set shown 3

if {[info exists ::env(REPORT_SCENE)]} {
    lassign [split $::env(REPORT_SCENE) :] corner library
    set cell_files [dict create slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C]
    set macro_files [dict create slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C]
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    if {$library eq "platform"} {
        set cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_files $corner].lib
    } else {
        set cell_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_files $corner].lib
    }
    if {![file exists $cell_liberty]} {
        puts "ERROR no cell Liberty $cell_liberty"
        exit 1
    }
    if {![info exists ::env(REPORT_SPEF)] || $::env(REPORT_SPEF) eq ""} {
        puts "ERROR no parasitics in REPORT_SPEF"
        exit 1
    }
    set spef [string map [list CORNER [dict get $cell_files $corner]] $::env(REPORT_SPEF)]
    if {![file exists $spef]} {
        puts "ERROR no parasitics file $spef"
        exit 1
    }

    # Read the design, the cells' and the SRAMs' Liberty and the mode's constraints
    read_liberty $cell_liberty
    read_db $::env(REPORT_DB)
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [lsearch $macros [$master getName]] < 0} {
            lappend macros [$master getName]
        }
    }
    foreach macro $macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_files $corner].lib
    }
    cd $project
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_ROLE) $corner
    source constraints/vshader_func.sdc
    set_propagated_clock [all_clocks]

    # Leave out the reset assertion paths
    # The SDC sets the arcs on; a path through a clear pin then exists only while they are on.
    set ::sta_preset_clear_arcs_enabled 0
    sta::set_recovery_removal_checks_enabled 0
    if {[info exists ::env(REPORT_EXTRA_SDC)] && $::env(REPORT_EXTRA_SDC) ne ""} {
        puts "Extra constraints $::env(REPORT_EXTRA_SDC)"
        source $::env(REPORT_EXTRA_SDC)
    }
    read_spef $spef

    # Require parasitics on every driven net
    # The clock tree's dummy loads leave their outputs unconnected; the report lists them too.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        puts "ERROR no count of unannotated drivers in the annotation report"
        exit 1
    }
    set unconnected 0
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin ne "" && ![$pin is_top_level_port] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
            incr unconnected
        } else {
            puts "ERROR no parasitics on the net of $name"
            exit 1
        }
    }
    if {$unconnected != $listed} {
        puts "ERROR $listed unannotated drivers, $unconnected of them unconnected"
        exit 1
    }

    # No path may pass a clear pin and leave through the cleared cell's output
    set clear_pins [get_pins -quiet */RESET_B]
    if {[llength $clear_pins] == 0} {
        puts "ERROR no clear pin found"
        exit 1
    }
    set cleared_outputs [get_pins -of_objects [get_cells -of_objects $clear_pins] -filter "direction == output"]
    set through [sta::find_timing_paths -through $clear_pins -through $cleared_outputs -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $through] > 0} {
        puts "ERROR a path through a clear pin is timed: [get_full_name [[lindex $through 0] pin]]"
        exit 1
    }

    # Worst slack, total negative slack and misses over every setup endpoint
    set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 1e30]
    if {[llength $ends] == 0} {
        puts "ERROR no setup endpoint"
        exit 1
    }
    set entries {}
    set tns 0.0
    set misses 0
    foreach end $ends {
        set slack [expr {[$end slack] * 1e9}]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr misses
        }
        lappend entries [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
    set entries [lsort -real -increasing -index 0 $entries]
    foreach entry [lrange $entries 0 [expr {$shown - 1}]] {
        puts [format "  %.3f ns  %s -> %s" {*}$entry]
    }
    puts [format "SCENE %s %s endpoints %d misses %d worst %.3f tns %.2f" $corner $library \
        [llength $entries] $misses [lindex $entries 0 0] $tns]
    exit 0
}

# Run each corner and Liberty in a session of its own
if {![info exists ::env(REPORT_DB)] || ![file exists $::env(REPORT_DB)]} {
    puts "FAIL  no database in REPORT_DB"
    exit 1
}
puts "Setup of the paths that pass no clear pin, func, on $::env(REPORT_DB)"
puts [format "%-8s %-9s %9s %7s %9s %11s" corner liberty endpoints misses worst TNS]
set failed 0
set missed 0
foreach corner $corners {
    foreach library $libraries {
        set ::env(REPORT_SCENE) $corner:$library
        set status [catch {exec openroad -no_init -no_splash -threads 1 -exit $script 2>@1} output]
        unset ::env(REPORT_SCENE)
        set result ""
        set paths {}
        foreach line [split $output \n] {
            if {[regexp {^(ERROR|Extra)} $line]} {
                puts $line
            }
            if {[regexp {^  -?[0-9]} $line]} {
                lappend paths $line
            }
            if {[regexp {^SCENE } $line]} {
                set result $line
            }
        }
        if {$status != 0 || $result eq ""} {
            puts "FAIL  $corner $library: the session ended without a result"
            puts [join [lrange [split $output \n] end-5 end] \n]
            incr failed
            continue
        }
        lassign $result - - - - endpoints - misses - worst - tns
        puts [format "%-8s %-9s %9d %7d %9.3f %11.2f" $corner $library $endpoints $misses $worst $tns]
        puts [join $paths \n]
        if {$misses > 0} {
            incr missed
        }
    }
}
if {$failed > 0} {
    puts "report-setup-no-clear: $failed sessions failed"
    exit 1
}
if {$missed > 0} {
    puts "report-setup-no-clear: negative setup slack in $missed of [expr {[llength $corners] * [llength $libraries]}] sessions"
    exit 1
}
puts "report-setup-no-clear: no negative setup slack"
