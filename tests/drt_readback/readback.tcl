# Routed case read back

source $::env(SCRIPTS_DIR)/load.tcl
source [file normalize [file join [file dirname [info script]] .. .. .. flow drt_readback.tcl]]

set mode $::env(READBACK_MODE)
proc report {text} {
    puts "drt-readback: $::mode: $text"
}

proc wire_data {wire} {
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
}

# Print one wire's opcodes, one path a line
proc show_wire {net} {
    set names {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set line {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set word [lindex $names $opcode]
        switch $opcode {
            0 - 1 - 2 {
                if {$line ne {}} {
                    report "  $line"
                }
                set line "$word [[$decoder getLayer] getName]"
                continue
            }
            4 { append word "([join [$decoder getPoint] {, }])" }
            5 { append word "([join [$decoder getPoint_ext] {, }])" }
            6 { append word "([[$decoder getVia] getName])" }
            7 { append word "([[$decoder getTechVia] getName])" }
        }
        append line " $word"
    }
    report "  $line"
}

load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Find the wires with an extended point
set read {}
set extended {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    dict set read [$net getName] [wire_data $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lappend extended [$net getName]
            break
        }
    }
}
report "read [dict size $read] routed nets, [llength $extended] with an extended point (POINT_EXT)"
if {$extended eq {}} {
    report "FAIL, no wire holds an extended point, so the case cannot show DRT-1010"
    exit 1
}
set shown [$block findNet $::env(READBACK_NET)]
if {$shown eq "NULL" || [lsearch -exact $extended $::env(READBACK_NET)] < 0} {
    set shown [$block findNet [lindex [lsort $extended] 0]]
}
report "wire of [$shown getName] as read"
show_wire $shown

# Extract the routed wires
define_process_corner -ext_model_index 0 nominal
switch $mode {
    plain {
        report "no extraction"
    }
    extracted {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        report "extracted"
    }
    kept {
        report "extracted, [extract_parasitics_keeping_wires -ext_model_file $::env(RCX_RULES)] wires kept"
    }
    default {
        report "FAIL, unknown mode"
        exit 1
    }
}

# Compare the wires with the ones read
set same 0
dict for {name data} $read {
    if {[wire_data [[$block findNet $name] getWire]] eq $data} {
        incr same
    }
}
report "$same of [dict size $read] wires as read"
if {$same != [dict size $read]} {
    report "wire of [$shown getName] now"
    show_wire $shown
}

# Route again
set started [clock seconds]
set stopped [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/readback_${mode}_drc.rpt -droute_end_iter 64 -verbose 1
} message]
set seconds [expr {[clock seconds] - $started}]
if {$stopped} {
    if {[string match *DRT-1010* $message]} {
        report "FAIL, DRT-1010 appeared, the router stopped after $seconds s"
    } else {
        report "FAIL, the router stopped after $seconds s: $message"
    }
    exit 1
}
set violations [drt::detailed_route_num_drvs]
report "DRT-1010 did not appear, the router ended with $violations violations after $seconds s"
if {$violations != 0} {
    report "FAIL, violations left"
    exit 1
}
report "PASS"
