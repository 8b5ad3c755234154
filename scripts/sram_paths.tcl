# SRAM path slack at placement

set db $::env(PLACED_DB)
set sdc $::env(PLACED_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $db
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach view [lsort [glob $::env(SRAM_VIEWS)/*_slow_1p08V_125C.lib]] {
    read_liberty $view
}
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Report each SRAM's worst read and write paths
proc worst_pin_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

puts [format "%-18s %10s %10s" "SRAM" "read (ns)" "write (ns)"]
set worst 1e9
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set inst [get_full_name $cell]
    set read_slack [worst_pin_slack [get_pins $inst/A_DOUT*]]
    set write_slack [worst_pin_slack [get_pins [list $inst/A_ADDR* $inst/A_DIN* $inst/A_BM* $inst/A_MEN $inst/A_WEN $inst/A_REN]]]
    puts [format "%-18s %10.3f %10.3f" [lindex [split $inst ./] 0] $read_slack $write_slack]
    set worst [expr {min($worst, $read_slack, $write_slack)}]
}
if {$worst >= 1e9} {
    puts "FAIL: no SRAM path was timed"
    exit 1
}
puts [format "worst SRAM path slack %.3f ns" $worst]
