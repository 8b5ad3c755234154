# Misplaced SRAM and pin

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
source flow/lookup.tcl
set srams [sram_instances $block]

# Turn the east input lo SRAM flat, with its pins away from its channel
set sram [dict get $srams u_in_ram_b_lo]
set box [$sram getBBox]
set x [$box xMin]
set y [$box yMin]
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setLocation $x $y
$sram setPlacementStatus FIRM

# Move an attribute pin from the west edge to the north edge
set port [$block findBTerm "attr_data\[3\]"]
set old [lindex [$port getBPins] 0]
set layer [[lindex [$old getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $old
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin [[$block getTech] findLayer Metal2] $middle [expr {[$die yMax] - 500}] [expr {$middle + 200}] [$die yMax]
$pin setPlacementStatus PLACED

# Slide the west output lo SRAM into its partner across the channel
set sram [dict get $srams u_out_ram_a_lo]
set box [$sram getBBox]
set partner [[dict get $srams u_out_ram_b_lo] getBBox]
$sram setPlacementStatus PLACED
$sram setLocation [expr {[$partner xMin] - [$box getDX] / 2}] [$box yMin]
$sram setPlacementStatus FIRM

# Cut one cell's ground pin from its net
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        [$inst findITerm VSS] disconnect
        break
    }
}

write_db $::env(BAD_DB)
puts "misplaced_sram: wrote $::env(BAD_DB)"
