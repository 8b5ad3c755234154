# Rebuffer chains

# Return the next cell of a rebuffer chain, or nothing
proc next_in_chain {inst} {
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] != 2} {
        return ""
    }
    foreach iterm [$output getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [string match rebuffer* [$other getName]] && [$iterm isInputSignal]} {
            return $other
        }
    }
    return ""
}

# Remove the long chains of rebuffer cells that repair_timing leaves
# The setup repair can string dozens of single-fanout rebuffer cells one behind another on a side
# path and then give up on it (40 buf_1 cells in series on a path from u_sequencer.turn in the zoned
# placement, about 4 ns). Chains of at least ten cells go, and the driver drives the chain's load
# again. Shorter chains are the repair's ordinary work: removing every chain of two or more after
# the repair on global routes took setup from -0.063 ns to -1.11 ns, and removing two chains of four
# or more there left -0.34 ns after repair and rerouting. The name list is never empty
# when remove_buffers is called, because without names it removes every buffer of the design, the
# clock tree included. The names of the nets on the removed cells are kept in ::rebuffer_chain_nets,
# since on a routed database the net that joins driver and loads again needs a new route.
proc remove_rebuffer_chains {{shortest 10}} {
    set block [ord::get_db_block]
    set names {}
    set chains 0
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }

        # Start at the head of a chain only
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL" && [llength [$input getITerms]] == 2} {
            set driver [$input getFirstOutput]
            if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
                continue
            }
        }
        set chain [list [$inst getName]]
        set next [next_in_chain $inst]
        while {$next ne ""} {
            lappend chain [$next getName]
            set next [next_in_chain $next]
        }
        if {[llength $chain] >= $shortest} {
            lappend names {*}$chain
            incr chains
        }
    }
    set ::rebuffer_chain_nets {}
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend ::rebuffer_chain_nets [$net getName]
            }
        }
    }
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    puts "rebuffer_chains: $chains chains of $shortest or more, [llength $names] rebuffer cells removed"
    return [llength $names]
}
