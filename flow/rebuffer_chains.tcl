# Rebuffer chains

# Remove the chains of rebuffer cells that repair_timing leaves
# The setup repair can string dozens of single-fanout rebuffer cells one behind another on a side
# path and then give up on it (40 buf_1 cells in series on a path from u_sequencer.turn in the zoned
# placement, about 4 ns). Every cell of such a chain goes, and the driver drives the chain's load
# again. The name list is never empty when remove_buffers is called, because without names it
# removes every buffer of the design, the clock tree included.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        set input [[$inst findITerm A] getNet]
        set chained 0
        if {$output ne "NULL" && [llength [$output getITerms]] == 2} {
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $inst && [string match rebuffer* [[$iterm getInst] getName]]} {
                    set chained 1
                }
            }
        }
        if {$input ne "NULL" && [llength [$input getITerms]] == 2} {
            set driver [$input getFirstOutput]
            if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
                set chained 1
            }
        }
        if {$chained} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    puts "rebuffer_chains: [llength $names] chained rebuffer cells removed"
    return [llength $names]
}
