# Zone buffers after a repair

# Take the repair buffers' nets into each zone through its mouth, on legal places
source $::env(HOOK_DIR)/signal_zones.tcl

# Size the mouth buffers, legalize, and take any new buffer's net through its mouth too
# A new buffer is placed on the straight line from driver to load, so its zone is known only once
# legalization has moved it off the columns.
estimate_parasitics -placement
repair_design
detailed_placement
source $::env(HOOK_DIR)/signal_zones.tcl
detailed_placement
