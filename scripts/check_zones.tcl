# Zone check

# Every net must keep its pins below the SRAM columns' top inside one zone (flow/zones.tcl), because
# the global router finds almost no Metal5 track over an upright SRAM. The check counts the signal
# and clock nets that break this and fails on any. CHECK_CASE names a script that changes the
# design first, to show the check failing.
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
    if {$shown < 20} {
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
if {[dict get $broken signal] + [dict get $broken clock] > 0} {
    exit 1
}
puts "check_zones: PASS"
