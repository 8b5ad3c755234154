# Design lookup

# Map each SRAM wrapper's instance name to its macro, found as the block instance inside it
proc sram_instances {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set found [regsub {[./]u_sram$} [$inst getName] {}] $inst
        }
    }
    return $found
}

# Return an instance's bounding box in microns
proc box_um {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Return the instance pin or port that drives a net, seen through buffers, as {inst pin} or {port}
proc net_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list [$port getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*gcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list $inst [[$driver getMTerm] getName]]
        }
    }
    return {}
}

# Return the port that clocks a register, through the tree and its clock gates
proc clock_port {inst} {
    set source [net_source [[$inst findITerm CLK] getNet]]
    if {[llength $source] == 1} {
        return [lindex $source 0]
    }
    return ""
}

# Tell whether a flop captures straight from a flop of another clock or from an asynchronous reset
# port, as the first stage of a synchronizer does
proc is_first_stage {inst} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return 0
    }
    set source [net_source [$data getNet]]
    if {[llength $source] == 1} {
        return [expr {[lindex $source 0] in {rst_n reg_rst_n}}]
    }
    if {[llength $source] == 2} {
        set driver [lindex $source 0]
        if {[$driver findITerm CLK] ne "NULL"} {
            return [expr {[clock_port $driver] ne [clock_port $inst]}]
        }
    }
    return 0
}
