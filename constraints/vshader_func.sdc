# Vertex shader, functional mode

source constraints/grade_change.tcl

# Core clock
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Test controls
# Hold test mode off. It only bypasses the reset synchronizers and is static in every mode, so no
# path starts at it; left free, it would start reset paths through the clear pins that no mode has.
set_case_analysis 0 [get_ports test_mode]
# Sign-off also holds scan_en low in this mode. The flow reads this file with scan_en free, so that
# its hold repair also covers the scan shift paths and its setup repair times them at 7.5 ns.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Hold scan enable off outside test.
    set_case_analysis 0 [get_ports scan_en]
}

# Reset assertion
# A cleared flop's output is timed from its clear pin, so that a reset's assertion is a path from
# the synchronizer's clk edge through the clear pins to the SRAM pins, the clock-gate enables, the
# flops without a clear and the output ports. OpenSTA leaves these arcs out unless this is set.
set ::sta_preset_clear_arcs_enabled 1

# Derates by corner
# The flow has one derate set for both of its corners, so it takes the envelope, which is the slow
# set. Its late clock cell derate (1.1025) exceeds the fast corner's (1.0815) and the early derates
# are equal, so hold at the fast corner is repaired at least as hard as sign-off judges it.
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}
set_timing_derate -early -cell_delay $grade_derate($role,cell_early)
set_timing_derate -late -cell_delay -data $grade_derate($role,cell_late)
set_timing_derate -late -cell_delay -clock $grade_derate($role,clock_cell_late)
set_timing_derate -early -net_delay $grade_derate($role,net_early)
set_timing_derate -late -net_delay $grade_derate($role,net_late)

# Electrical limits
set_max_transition $grade_max_transition_data [current_design]
set_max_transition -clock_path $grade_max_transition_clock [all_clocks]
set_max_fanout $grade_max_fanout [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {vtx_valid vtx_last vtx_data[*]}]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival reg_clk]

# Attribute stream
set attr_inputs [get_ports {attr_valid attr_last attr_data[*]}]
set_input_delay {*}$core_outside -max 3.4 $attr_inputs
set_input_delay {*}$core_outside -min 0.0 $attr_inputs
set_output_delay {*}$core_outside -max 3.4 [get_ports attr_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports attr_ready]

# Vertex stream
set vtx_outputs [get_ports {vtx_valid vtx_last vtx_data[*]}]
set_input_delay {*}$core_outside -max 3.75 [get_ports vtx_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports vtx_ready]
set_output_delay {*}$core_outside -max 3.75 $vtx_outputs
set_output_delay {*}$core_outside -min 0.0 $vtx_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_outside -max 8.0 $reg_inputs
set_input_delay {*}$port_outside -min 0.0 $reg_inputs
set_output_delay {*}$port_outside -max 8.0 $reg_outputs
set_output_delay {*}$port_outside -min 0.0 $reg_outputs

# Scan and test ports, a quarter of the core period
set_input_delay {*}$core_outside -max 1.875 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core_outside -max 1.875 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous reset inputs
# Bound each reset port into the first stage of its reset synchronizer to one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Drop the reset ports' hold checks, since the ports have no clock to check against.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossing
# Only the request and acknowledge levels, through 2-flop synchronizers, and the held address,
# data and read data buses, qualified by those levels, cross between the clocks.
# Bound the request level and the held buses to one core period, so that a bus settles before its
# qualifier has passed the synchronizer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Bound the acknowledge level and the read data likewise.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Drop hold from reg_clk to clk, since the clocks share no edge.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Drop hold from clk to reg_clk likewise.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
