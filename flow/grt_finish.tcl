# After global routing

# Put the trunk rule back on every trunk
# Rebuffer chains are left as the repair on global routes made them. Removing one chain of 11
# cells there and repairing again took setup from -0.221 ns to -0.34 ns once the edited nets
# were routed.
source $::env(HOOK_DIR)/grt_trunks.tcl
