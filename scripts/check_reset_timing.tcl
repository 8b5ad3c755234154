# Reset timing check

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]

set modes {func shift}
if {[info exists ::env(CHECK_MODES)]} {
    set modes $::env(CHECK_MODES)
}
set corners {slow typical fast}
if {[info exists ::env(CHECK_CORNERS)]} {
    set corners $::env(CHECK_CORNERS)
}
set shown 5

# Time one mode and corner
# Each pair runs in a session of its own, because a second SDC or corner in one session mixes
# constraints and latencies.
if {[info exists ::env(RESET_CHECK_SCENE)]} {
    lassign [split $::env(RESET_CHECK_SCENE) :] mode corner
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set cell_files [dict create slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C]
    set macro_files [dict create slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C]
    set cell_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_files $corner].lib

    # Find the clear and preset pins of every sequential cell
    # The value kept is the pin's inactive level. A clear or preset that is not one pin, alone or
    # inverted, stops the check, since its inactive level is then not a single value.
    set async_pins [dict create]
    set cell ""
    set channel [open $cell_liberty]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell $name
        }
        if {![regexp {^\s*(clear|preset)\s*:\s*"?([^";]*)"?\s*;} $line -> kind expression]} {
            continue
        }
        set expression [string trim $expression]
        if {[regexp {^!\s*([A-Za-z_][A-Za-z0-9_]*)$} $expression -> pin]
            || [regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*'$} $expression -> pin]} {
            dict set async_pins $cell $pin 1
        } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_]*)$} $expression -> pin]} {
            dict set async_pins $cell $pin 0
        } else {
            puts "ERROR $cell: $kind expression \"$expression\" is not a single pin"
            exit 1
        }
    }
    close $channel
    puts "Liberty [file tail $cell_liberty]: [dict size $async_pins] cells with a clear or preset"

    # Find the corner's parasitics
    # Routed parasitics are required, since placement estimates would hide a long reset route.
    if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
        puts "ERROR no parasitics in CHECK_SPEF"
        exit 1
    }
    set spef [string map [list CORNER [dict get $cell_files $corner]] $::env(CHECK_SPEF)]
    if {![file exists $spef]} {
        puts "ERROR no parasitics file $spef"
        exit 1
    }

    # Read the design and the kit's libraries
    read_liberty $cell_liberty
    read_db $::env(CHECK_DB)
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

    # Read the mode's constraints as sign-off does
    cd $project
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) $corner
    source constraints/vshader_$mode.sdc
    set_propagated_clock [all_clocks]
    sta::set_recovery_removal_checks_enabled 1

    # Read extra constraints, which the check's bad inputs use
    if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
        puts "Extra constraints $::env(CHECK_EXTRA_SDC)"
        source $::env(CHECK_EXTRA_SDC)
    }

    # Annotate the routed parasitics
    read_spef $spef

    # Require parasitics on every driven net
    # The clock tree's dummy loads leave their outputs unconnected, and the report lists them too.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        puts "ERROR no count of unannotated drivers in the annotation report"
        exit 1
    }
    set unconnected 0
    set unannotated 0
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin ne "" && ![$pin is_top_level_port] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
            incr unconnected
        } else {
            puts "ERROR no parasitics on the net of $name"
            incr unannotated
        }
    }
    puts "Parasitics [file tail $spef], $unannotated driven nets without them, $unconnected unconnected outputs"
    if {$unannotated > 0 || $unannotated + $unconnected != $listed} {
        puts "ERROR $unannotated of $listed unannotated drivers are on a net"
        exit 1
    }

    # List the clear and preset pins of the block's flops and latches
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $async_pins $master]} {
            continue
        }
        dict for {pin inactive} [dict get $async_pins $master] {
            set name "[$inst getName]/$pin"
            set sta_pin [sta::find_pin $name]
            if {$sta_pin eq ""} {
                puts "ERROR pin $name not found in the timing graph"
                exit 1
            }
            lappend pins [list $sta_pin $inactive]
        }
    }

    # Collect the recovery and removal checks
    set recovery [dict create]
    set launches [dict create]
    foreach end [sta::find_timing_paths -path_delay max -path_group asynchronous \
        -group_path_count 1000000 -endpoint_path_count 1] {
        dict set recovery [get_full_name [$end pin]] [$end slack]
        dict incr launches [get_full_name [get_property $end startpoint]]
    }
    set removal [dict create]
    foreach end [sta::find_timing_paths -path_delay min -path_group asynchronous \
        -group_path_count 1000000 -endpoint_path_count 1] {
        dict set removal [get_full_name [$end pin]] [$end slack]
    }

    # Sort each pin into timed, held inactive, held active or untimed
    set timed_recovery {}
    set timed_removal {}
    set timed_pins {}
    set held 0
    set active 0
    set untimed 0
    set checked [dict create]
    foreach entry $pins {
        lassign $entry pin inactive
        set name [get_full_name $pin]
        dict set checked $name 1
        set value [sta::pin_sim_logic_value $pin]
        if {$value eq "$inactive"} {
            incr held
            continue
        }
        if {$value in {0 1}} {
            if {$active < $shown} {
                puts "  held active  $name at $value"
            }
            incr active
            continue
        }
        if {![dict exists $recovery $name] || ![dict exists $removal $name]} {
            if {$untimed < $shown} {
                puts "  untimed  $name"
            }
            incr untimed
            continue
        }
        lappend timed_pins $pin
        lappend timed_recovery [list [expr {[dict get $recovery $name] * 1e9}] $name]
        lappend timed_removal [list [expr {[dict get $removal $name] * 1e9}] $name]
    }

    # Every asynchronous check must end on a listed pin
    set stray 0
    foreach name [concat [dict keys $recovery] [dict keys $removal]] {
        if {![dict exists $checked $name]} {
            if {$stray < $shown} {
                puts "  check on an unlisted pin  $name"
            }
            incr stray
        }
    }

    # Show where the timed resets are released
    dict for {launch count} $launches {
        puts "  $count pins released from $launch"
    }

    # Show the worst pins
    set timed_recovery [lsort -real -increasing -index 0 $timed_recovery]
    set timed_removal [lsort -real -increasing -index 0 $timed_removal]
    puts "Worst recovery"
    foreach entry [lrange $timed_recovery 0 [expr {$shown - 1}]] {
        puts [format "  %.3f ns  %s" {*}$entry]
    }
    puts "Worst removal"
    foreach entry [lrange $timed_removal 0 [expr {$shown - 1}]] {
        puts [format "  %.3f ns  %s" {*}$entry]
    }
    set worst_recovery none
    set worst_removal none
    if {[llength $timed_recovery] > 0} {
        set worst_recovery [format %.3f [lindex $timed_recovery 0 0]]
        set worst_removal [format %.3f [lindex $timed_removal 0 0]]
    }

    # Collect the paths from each synchronizer through the clear pins
    # Each path starts at a launch of the recovery checks, passes a timed clear or preset pin and
    # leaves it through the cleared flop's clear-to-output arc, to an SRAM pin, a clock-gate enable,
    # a flop's data pin or an output port. A path from the launch that passes no clear pin, such as
    # the synchronizer's scan data to the next flop of its chain, is not one of them.
    set through_setup {}
    set through_hold {}
    set through_ends [dict create]
    dict for {launch count} $launches {
        foreach delay {max min} {
            if {[llength $timed_pins] == 0} {
                continue
            }
            foreach end [sta::find_timing_paths -from [get_pins $launch] -through $timed_pins \
                -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
                set name [get_full_name [$end pin]]
                if {[dict exists $checked $name]} {
                    continue
                }
                dict set through_ends $name 1
                set entry [list [expr {[$end slack] * 1e9}] $launch $name]
                if {$delay eq "max"} {
                    lappend through_setup $entry
                } else {
                    lappend through_hold $entry
                }
            }
        }
    }
    set through_setup [lsort -real -increasing -index 0 $through_setup]
    set through_hold [lsort -real -increasing -index 0 $through_hold]
    puts "Worst setup through the clear pins"
    foreach entry [lrange $through_setup 0 [expr {$shown - 1}]] {
        puts [format "  %.3f ns  %s -> %s" {*}$entry]
    }
    puts "Worst hold through the clear pins"
    foreach entry [lrange $through_hold 0 [expr {$shown - 1}]] {
        puts [format "  %.3f ns  %s -> %s" {*}$entry]
    }
    set worst_setup none
    set worst_hold none
    if {[llength $through_setup] > 0} {
        set worst_setup [format %.3f [lindex $through_setup 0 0]]
    }
    if {[llength $through_hold] > 0} {
        set worst_hold [format %.3f [lindex $through_hold 0 0]]
    }
    puts [format "SCENE %s %s pins %d timed %d held %d active %d untimed %d stray %d recovery %s removal %s through %d setup %s hold %s" \
        $mode $corner [llength $pins] [llength $timed_recovery] $held $active $untimed $stray \
        $worst_recovery $worst_removal [dict size $through_ends] $worst_setup $worst_hold]
    exit 0
}

# Run each mode and corner
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL  no database in CHECK_DB"
    puts "0 passed, 1 failed"
    exit 1
}
puts "Reset recovery, removal and assertion paths on $::env(CHECK_DB)"
set passed 0
set failed 0
foreach mode $modes {
    foreach corner $corners {
        puts "Checking $mode at $corner"
        set ::env(RESET_CHECK_SCENE) $mode:$corner
        set status [catch {exec openroad -no_init -no_splash -threads 1 -exit $script 2>@1} output]
        unset ::env(RESET_CHECK_SCENE)
        set result ""
        foreach line [split $output \n] {
            if {[regexp {^(Liberty|Parasitics|Extra|Worst|ERROR|  )} $line]} {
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
        lassign $result - - - - pins - timed - held - active - untimed - stray - recovery - removal \
            - through - setup - hold
        set figures "$pins pins, $timed timed, $held held inactive"
        set misses {}
        if {$pins == 0} {
            lappend misses "no clear or preset pins found"
        }
        if {$active > 0} {
            lappend misses "$active held active"
        }
        if {$untimed > 0} {
            lappend misses "$untimed untimed"
        }
        if {$stray > 0} {
            lappend misses "$stray checks on unlisted pins"
        }

        # Scan data passes through the reset synchronizers during shift, so every clear and preset
        # must be held inactive there rather than timed.
        if {$mode eq "shift" && $timed > 0} {
            lappend misses "$timed not held inactive during shift"
        }
        if {$timed > 0} {
            append figures ", worst recovery $recovery ns, removal $removal ns"
            if {$recovery < 0} {
                lappend misses "negative recovery slack"
            }
            if {$removal < 0} {
                lappend misses "negative removal slack"
            }

            # A timed reset must reach on through its clear pins, or the assertion goes untimed
            append figures ", $through endpoints through the clear pins"
            if {$through == 0} {
                lappend misses "no path through the clear pins"
            } else {
                append figures ", worst setup $setup ns, hold $hold ns"
                if {$setup eq "none" || $hold eq "none"} {
                    lappend misses "no setup or no hold check through the clear pins"
                } else {
                    if {$setup < 0} {
                        lappend misses "negative setup slack through the clear pins"
                    }
                    if {$hold < 0} {
                        lappend misses "negative hold slack through the clear pins"
                    }
                }
            }
        }
        if {[llength $misses] > 0} {
            puts "FAIL  $mode $corner: [join $misses {, }]; $figures"
            incr failed
        } else {
            puts "PASS  $mode $corner: $figures"
            incr passed
        }
    }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
