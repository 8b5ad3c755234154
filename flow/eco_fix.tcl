# Timing fix on the timing ECO's routed database
#
# The timing ECO repairs on estimates for the nets that it edits, and its congestion pass routes
# several thousand more nets again, which no estimate sees. On run clean12 its final extraction gave
# 43 setup misses (worst -0.307 ns, mostly through buf_2 and buf_4 fanout buffers that drive over
# 200 fF of routed wire) and 4 pins over the slew limit. This stage repairs them on the extraction of
# the ECO's final routes: it sizes cells up without adding any, so that every other wire stays as
# routed and the extraction stays true for it, buffers the drivers still over the slew limit,
# repairs hold, and routes again only the nets of the changed cells and the clock trunks.

source $::env(HOOK_DIR)/eco_common.tcl

remove_fillers
extract_corners 1
eco_report "before"
set cells_before [note_cells]

# Repair slew, capacitance and fanout
# In a session that starts from a routed database, the first cell that repair_timing resized stopped
# the session (segmentation fault in the global router's callback, GlobalRouter::addDirtyNet, on the
# ECO's database and on the routing stage's). After repair_design it went through.
repair_design -slew_margin $::env(ECO_ROUTE_MARGIN) -cap_margin $::env(ECO_ROUTE_MARGIN) -verbose
eco_report "after electrical repair"

# Size up on the setup paths
# No buffering, cloning or buffer removal: those add or remove nets that would have to be judged
# by estimate. A resized cell's nets are judged by estimate during the repair, and by extraction
# once routed.
repair_timing -setup -setup_margin $::env(ECO_FIX_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_size_down -verbose
eco_report "after setup sizing"

# Delay the clock of capture flops that still miss setup
delay_capture_sinks 2
eco_report "after the capture clock delays"

# Buffer the drivers over the slew or capacitance limit
buffer_weak_drivers 2
eco_report "after buffering the weak drivers"

# Repair hold
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report "after hold repair"
report_check_types -max_slew -max_capacitance -violators

legalize_changes 1 $cells_before

# Keep each zone's nets in the zone
# The ECO's antenna repair can leave diodes in a zone that no other pin of their net is in. They move
# first, so that no mouth buffer is put in for a diode alone.
move_zone_diodes "round 1"
source $::env(HOOK_DIR)/signal_zones.tcl
legalize_changes 1 $cells_before

# Route the changed cells' nets and the clock trunks again
free_edited_nets 1 $cells_before {}
route_edited_nets 1
write_db $work_dir/${stem}_grt.odb
source $::env(HOOK_DIR)/drt_layers.tcl
route_in_detail 1

finish_eco
