# Power grid

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip, which feeds
# these straps from above.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The stock grid does not reach an SRAM, whose VDD!, VDDARRAY! and VSS! pins are Metal4 bars. On
# the flat north SRAMs the bars run upright, and Metal5 stripes cross them, with room between the
# stripes for clock branches. On the upright buffer SRAMs the bars run across the column, under
# the core's TopMetal1 straps, which the floorplan aligns with the supply pins, so via stacks join
# them there.
source $::env(HOOK_DIR)/sram_layout.tcl
set flat_masters {}
set upright_srams {}
set upright_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getOrient] in {R0 MX MY R180}} {
        lappend flat_masters [[$inst getMaster] getName]
    } else {
        lappend upright_srams [$inst getName]
        lappend upright_masters [[$inst getMaster] getName]
    }
}

# Narrow the upright SRAMs' halos while the grid is built
# pdngen reads a halo in the placed frame without turning it, so it would take the outer halos for
# the pin edges and drop the core straps in the channels. flow/pdn_finish.tcl restores the halos.
set ::upright_halos {}
foreach name $upright_srams {
    set inst [[ord::get_db_block] findInst $name]
    set halo [$inst getHalo]
    lappend ::upright_halos $name [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    odb::dbBox_destroy $halo
    set pin_halo [expr {round($sram_pin_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
    odb::dbBox_create $inst $pin_halo $pin_halo $pin_halo $pin_halo
}

define_pdn_grid -macro -name sram_flat -voltage_domains CORE -cells [lsort -unique $flat_masters] \
    -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid sram_flat -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name sram_upright -voltage_domains CORE -cells [lsort -unique $upright_masters] \
    -orient {R90 MXR90} -grid_over_boundary
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
