# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find each SRAM by its wrapper
source $::env(HOOK_DIR)/lookup.tcl
set srams [sram_instances $block]

# Rows of each edge, bottom up
# The lo and hi halves of each buffer pair face each other across a channel, the lower one mirrored
# so that its pins, on its bottom edge in R0, face up.
set channel 80.0
set layout {
    u_code_ram      RM_IHPSG13_1P_256x64_c2_bm_bist north west R0
    u_const_ram     RM_IHPSG13_1P_256x64_c2_bm_bist north east R0
    u_in_ram_a_lo   RM_IHPSG13_1P_256x64_c2_bm_bist 0     west MX
    u_in_ram_b_lo   RM_IHPSG13_1P_256x64_c2_bm_bist 1     west R0
    u_in_ram_a_hi   RM_IHPSG13_1P_256x64_c2_bm_bist 2     west MX
    u_in_ram_b_hi   RM_IHPSG13_1P_256x64_c2_bm_bist 3     west R0
    u_out_ram_a_lo  RM_IHPSG13_1P_64x64_c2_bm_bist  0     east MX
    u_out_ram_b_lo  RM_IHPSG13_1P_64x64_c2_bm_bist  1     east R0
    u_out_ram_a_hi  RM_IHPSG13_1P_64x64_c2_bm_bist  2     east MX
    u_out_ram_b_hi  RM_IHPSG13_1P_64x64_c2_bm_bist  3     east R0
}
if {[dict size $srams] != [expr {[llength $layout] / 5}]} {
    utl::error FLW 901 "found [dict size $srams] SRAMs ([dict keys $srams]), expected [expr {[llength $layout] / 5}]"
}

# Halo of every SRAM
# The halo is 40 um on the outer edges and 5 um on the pin edge, so the 80 um channel between a
# facing pair keeps about 70 um of rows. The tools read a halo in the master's frame, where the
# pins are on the bottom edge in every orientation.
set outer_halo [expr {round(40.0 * $dbu)}]
set pin_halo [expr {round(5.0 * $dbu)}]

# Place each SRAM
foreach {wrapper master_name row side orientation} $layout {
    if {![dict exists $srams $wrapper]} {
        utl::error FLW 902 "no SRAM under $wrapper"
    }
    set inst [dict get $srams $wrapper]
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
        utl::error FLW 903 "$wrapper holds [$master getName], expected $master_name"
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]

    if {$side eq "west"} {
        set x $core_left
    } else {
        set x [expr {$core_right - $width}]
    }
    if {$row eq "north"} {
        set y [expr {$core_top - $height}]
    } else {
        set y [expr {$core_bottom + $row * ($height + $channel)}]
    }

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $outer_halo $pin_halo $outer_halo $outer_halo
    puts [format "macro_place: %-16s %s at %.2f %.2f %s" $wrapper $master_name $x $y $orientation]
}
