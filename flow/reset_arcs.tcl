# Time a reset's assertion in every stage of the flow, and aim the repairs at the other paths
# The flow loads the SDC that it wrote itself, and that keeps no Tcl variable, so each stage sets
# the one that the project SDC sets: a cleared flop's output is then timed from its clear pin, and
# a reset's assertion is a path from the synchronizer's clk edge to the SRAM pins, the clock-gate
# enables, the flops without a clear and the output ports.
set ::sta_preset_clear_arcs_enabled 1

# Repair aim of the reset assertion paths
# One synchronizer drives the core's cleared flops through a buffer tree, so a cleared flop's output
# changes about 2 ns after its clock launch would, and these paths miss setup at slow by about that
# much whatever the repairs do (record *Reset recovery, removal and assertion*). Timed against the
# clock alone, they are the worst endpoints of every repair step, which then spends its passes on
# them and leaves the other paths worse. So that the flow's repairs (not sign-off, which reads the
# project SDC) judge these paths against a target that they can reach, each timing session of the
# flow gives the paths from the core reset synchronizer to clk endpoints a maximum delay of the clock
# period plus an allowance: the repairs still work on any such path that is later than the allowance,
# and treat the rest as met. Besides the paths through the clear pins, these are the recovery checks
# of the clear pins and the synchronizer's scan data path, one endpoint. A new layout must not leave
# these paths later at sign-off than run clean15 did (-1.889 ns at a flop, -0.924 ns at an output
# port), and there the repairs' last estimate before routing (-1.316 ns) was 0.57 ns short of the
# sign-off figure, so each allowance lies about 0.5 ns inside its miss: 1.30 ns at the flops, SRAM
# pins and clock-gate enables, 0.45 ns at the output ports. Hold and removal are not affected.
# (An exception through the 5,137 clear pins and the cleared cells' outputs, which would leave out the
# recovery checks, stopped the clock tree stage's hook for over an hour, sorting its pin lists.)
set ::reset_aim_allowance 1.30
set ::reset_aim_port_allowance 0.45

proc reset_aim_apply {args} {
    set clock [get_clocks -quiet clk]
    set synchronizer [get_pins -quiet {u_core_reset.stage2*/CLK}]
    if {$clock eq "" || [llength $synchronizer] != 1} {
        puts "Reset aim: no clock clk or not one core reset synchronizer, no allowance set"
        return
    }
    set ports [get_ports -quiet -filter "direction == output" {vtx_* attr_ready}]
    set period [get_property $clock period]
    set_max_delay [expr {$period + $::reset_aim_allowance}] -from $synchronizer -to $clock
    if {[llength $ports] > 0} {
        set_max_delay [expr {$period + $::reset_aim_port_allowance}] -from $synchronizer -to $ports
    }
    puts "Reset aim: from [get_full_name $synchronizer], allowance $::reset_aim_allowance ns, $::reset_aim_port_allowance ns at [llength $ports] output ports"
}

# Leave the allowance out of the SDC that a stage writes for the next
# Scan replacement swaps the flops in the floorplan stage, and the stage's write_sdc then wrote an
# exception whose pins were gone with an empty list, which stopped the next read_sdc. So the written
# file loses these exceptions, the only maximum delays that name the synchronizer or have an empty
# -from, and the next stage sets the allowance again after its read.
proc reset_aim_strip {command args} {
    set file [lindex $command end]
    if {![file exists $file]} {
        return
    }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set block {}
    set removed 0
    foreach line $lines {
        if {[llength $block] > 0 || [regexp {^set_max_delay\\$} $line]} {
            lappend block $line
            if {[string index $line end] ne "\\"} {
                if {[lsearch -regexp $block {u_core_reset\.stage2|^\s*-from \\?$}] >= 0} {
                    incr removed
                } else {
                    lappend kept {*}$block
                }
                set block {}
            }
            continue
        }
        lappend kept $line
    }
    set channel [open $file w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "Reset aim: $removed exceptions left out of [file tail $file]"
}
if {[info commands write_sdc] ne "" && [lsearch -exact [trace info execution write_sdc] {leave reset_aim_strip}] < 0} {
    trace add execution write_sdc leave reset_aim_strip
}

# Each stage reads its SDC with read_sdc after this file, and the allowance follows every read.
if {[info commands read_sdc] ne "" && [lsearch -exact [trace info execution read_sdc] {leave reset_aim_apply}] < 0} {
    trace add execution read_sdc leave reset_aim_apply
}
