# Zone check

# Every signal net must keep its pins below the SRAM columns' top inside one zone (flow/zones.tcl),
# so that it neither crosses a column nor crowds the channel mouths. Clock nets may cross a column
# on Metal5, as the plan allows, and are counted only. The check fails on any signal net that
# breaks the rule. CHECK_CASE names a script that changes the design first, to show the check
# failing.
read_db $::env(CHECK_DB)
set ::env(HOOK_DIR) [file normalize flow]
source flow/zones.tcl
set block $::block
puts "check_zones: [llength $::column_edges] column edges, columns' top at [expr {$::column_top / 1000.0}] um"
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# Count the nets whose pins lie in two zones
set checked 0
set broken [dict create signal 0 clock 0]
set shown 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set zones {}
    foreach iterm [$net getITerms] {
        set zone [pin_zone $iterm]
        if {$zone >= 0} {
            lappend zones $zone
        }
    }
    incr checked
    set zones [lsort -unique $zones]
    if {[llength $zones] < 2} {
        continue
    }
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    dict incr broken $kind
    if {$shown < 20 && $kind eq "signal"} {
        puts "check_zones: FAIL $kind net [$net getName] has pins in zones $zones"
        incr shown
    }
}
puts [format "check_zones: %d nets, %d signal and %d clock nets join two zones below the columns" \
    $checked [dict get $broken signal] [dict get $broken clock]]
if {$checked == 0} {
    puts "check_zones: FAIL no net was checked"
    exit 1
}
if {[dict get $broken signal] > 0} {
    exit 1
}
puts "check_zones: PASS"
