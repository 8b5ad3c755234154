# Hand-off parasitics

foreach name {HANDOFF_DB HANDOFF_SPEF TECH_LEF RCX_RULES} {
    if {![info exists ::env($name)]} {
        puts "handoff_spef: FAIL: $name is not set"
        exit 1
    }
}
read_db $::env(HANDOFF_DB)

# Restore the cut resistances of the kit's technology LEF
# The database holds the platform's estimate of 2 ohm for a via, written there by setRC.tcl, and
# extraction takes the cuts' resistance from the database.
set channel [open $::env(TECH_LEF)]
set layer ""
set restored 0
foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
            $tech_layer setResistance $ohms
            puts "handoff_spef: $layer $ohms ohm a cut"
            incr restored
        }
    }
}
close $channel
if {$restored < 7} {
    puts "handoff_spef: FAIL: found $restored cut resistances in $::env(TECH_LEF), expected 7"
    exit 1
}

# Extract the routed wires
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Write each corner
# The kit's rules are nominal. The slow corner takes their capacitance times 1.12 and the fast
# corner times 0.88. adjust_rc scales the extracted values afresh on each call, not what an
# earlier call left.
foreach {corner scale} {typical 1.0 slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    set spef [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
    write_spef $spef
    puts "handoff_spef: wrote $spef, capacitance times $scale"
}
