# Stand-alone hand-off constraints

proc fail {text} {
    puts "handoff_sdc: FAIL: $text"
    exit 1
}
foreach name {HANDOFF_DB HANDOFF_LIBS HANDOFF_SPEF PROJECT_SDC HANDOFF_MODE HANDOFF_ROLE HANDOFF_SDC} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set project [file dirname [file dirname [file normalize [info script]]]]
set source_sdc [file normalize [file join $project $::env(PROJECT_SDC)]]
set mode $::env(HANDOFF_MODE)
set role $::env(HANDOFF_ROLE)

# Read the final layout at one corner
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Set up the project constraints as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
cd $project

# Format a word of a constraint
# A word that holds an object query stays a command substitution, so that the file reads back.
proc sdc_word {word} {
    if {[regexp {^\[.*\]$} $word] || [regexp {^[-A-Za-z0-9_.:]+$} $word]} {
        return $word
    }
    return "{$word}"
}

# Keep the comments that stand with each constraint
# Each paragraph of the project file keeps its first line, the heading, and each constraint the
# comment lines right above it, which hold the written reasons of the exceptions.
set channel [open $source_sdc]
set source_lines [split [read $channel] \n]
close $channel
set output {}
set shown {}
proc comment_line {number} {
    return [regexp {^\s*#} [lindex $::source_lines [expr {$number - 1}]]]
}
proc show_line {number} {
    if {[dict exists $::shown $number]} {
        return
    }
    dict set ::shown $number 1
    lappend ::output [string trim [lindex $::source_lines [expr {$number - 1}]]]
}
proc show_comments {line} {
    set start $line
    while {$start > 1 && [string trim [lindex $::source_lines [expr {$start - 2}]]] ne ""} {
        incr start -1
    }
    set first $line
    while {$first > 1 && [comment_line [expr {$first - 1}]]} {
        incr first -1
    }
    if {![dict exists $::shown $start]} {
        lappend ::output ""
        if {[comment_line $start]} {
            show_line $start
        }
    }
    for {set number $first} {$number < $line} {incr number} {
        show_line $number
    }
}

# Record a constraint, and apply it here too
# Applying each line as it is written lets the arrival queries below see the constraints before
# them, as they do when sign-off reads the project file.
proc constrain {command line args} {
    set text [join [concat [list $command] [lmap word $args { sdc_word $word }]] " "]
    if {$line > 0} {
        show_comments $line
    }
    lappend ::output $text
    uplevel #0 $text
}

# Resolve a port budget's reference to the register nearest the mean clock arrival
proc reference {clock} {
    set words [uplevel #0 [list at_mean_arrival $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        fail "no clock arrival for $clock: the clock tree is not timed"
    }
    set pin [sta::get_full_name [lindex $words $at+1]]
    puts "handoff_sdc: $clock budgets count from $pin"
    lset words $at+1 "\[get_pins {$pin}\]"
    return $words
}

# Read helpers of other tools in this session only
# A file outside the project, such as the sign-off arrival helper, is sourced here and left out of
# the hand-off file.
proc outside_source {file} {
    puts "handoff_sdc: sourced $file here, not in the hand-off file"
    uplevel #0 [list source $file]
}

# Evaluate the project file with every constraint recorded
set reader [interp create]
$reader eval [list set ::source_sdc $source_sdc]
$reader eval [list set ::project $project]
$reader eval {
    proc caller_line {} {
        for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
            set frame [info frame $level]
            if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::source_sdc} {
                return [dict get $frame line]
            }
        }
        return 0
    }
    rename source tcl_source
    proc source {file} {
        set path [file normalize $file]
        if {[string first $::project/ $path] == 0} {
            uplevel #0 [list tcl_source $file]
        } else {
            outside_source $path
        }
    }
    foreach query {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks
                   all_registers current_design} {
        proc $query {args} [format {
            return "\[[join [concat %s [lmap word $args { format_word $word }]] " "]\]"
        } $query]
    }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                     set_clock_transition set_propagated_clock set_case_analysis set_timing_derate
                     set_max_transition set_max_capacitance set_max_fanout set_driving_cell
                     set_input_transition set_load set_input_delay set_output_delay set_max_delay
                     set_min_delay set_false_path set_multicycle_path set_clock_groups
                     set_disable_timing set_clock_gating_check set_operating_conditions} {
        proc $command {args} [format {
            constrain %s [caller_line] {*}$args
        } $command]
    }
    proc unknown {args} {
        error "[lindex $args 0] is not a constraint that the hand-off writes out"
    }
}
$reader alias format_word sdc_word
$reader alias constrain constrain
$reader alias outside_source outside_source
$reader alias at_mean_arrival reference

if {[catch {$reader eval [list source $source_sdc]} message]} {
    fail "$::env(PROJECT_SDC): $message"
}

# Keep the timer setting that times a reset's assertion
# The project file sets it with a plain Tcl set, which the reader above does not record.
if {[$reader eval {info exists ::sta_preset_clear_arcs_enabled}]} {
    set enabled [$reader eval {set ::sta_preset_clear_arcs_enabled}]
    lappend output "" "# Reset assertion, timed through the clear pins (OpenSTA)"
    lappend output "set ::sta_preset_clear_arcs_enabled $enabled"
}

# Propagate the clocks of the built tree
lappend output "" "# Clocks of the built tree, timed on chip variation"
lappend output "set_propagated_clock \[all_clocks\]"
lappend output "set_operating_conditions -analysis_type on_chip_variation"

# Write the file
set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# Vertex shader, $title, $role corner"
puts $channel "# Generated by scripts/handoff_sdc.tcl from $::env(PROJECT_SDC) and the final layout (make handoff). Do not edit."
puts $channel "# Every port delay counts from the clock pin of the register nearest the mean clock arrival at this"
puts $channel "# corner (-reference_pin), so read the file with the block's netlist and its $role parasitics."
puts $channel [join $output \n]
close $channel
puts "handoff_sdc: wrote $::env(HANDOFF_SDC), [llength [lsearch -all -regexp $output {^[a-z]}]] constraints"
