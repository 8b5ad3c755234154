# Clock trunk lookup

# Tell whether a master is a buffer or inverter of the tree
proc is_tree_cell {master} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]
}

# Return every net of the clock network below the clock ports, through tree cells and clock gates
proc clock_network_nets {block ports} {
    set found {}
    set pending {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![is_tree_cell $master] && ![string match sg13g2_*gcp_* [$master getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# Return the clock nets above the leaf buffers, which drive tree cells and no sink
proc clock_trunk_nets {block ports} {
    set trunks {}
    foreach net [clock_network_nets $block $ports] {
        set loads 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            if {![is_tree_cell [[$iterm getInst] getMaster]]} {
                incr sinks
            }
        }
        if {$loads > 0 && $sinks == 0} {
            lappend trunks $net
        }
    }
    return $trunks
}
