# Vertex shader, scan shift mode

source constraints/grade_change.tcl

# Scan clocks
# The tester drives both clock pins at 25 MHz with the same edges, so the two clocks are timed
# together and the chain may pass from one domain to the other.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Test controls
# Hold test mode, which overrides both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Hold scan enable, which selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Hold the core reset inactive for the whole shift.
set_case_analysis 1 [get_ports rst_n]
# Hold the register port reset inactive likewise.
set_case_analysis 1 [get_ports reg_rst_n]

# Reset assertion
# A cleared flop's output is timed from its clear pin, so that a reset's assertion is a path from
# the synchronizer's clk edge through the clear pins to the SRAM pins, the clock-gate enables, the
# flops without a clear and the output ports. OpenSTA leaves these arcs out unless this is set.
set ::sta_preset_clear_arcs_enabled 1

# Derates by corner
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

# Scan data and core ports, a quarter of the period
set core_inputs [get_ports {attr_valid attr_last attr_data[*] vtx_ready scan_in[*] scan_en test_mode rst_n}]
set core_outputs [get_ports {attr_ready vtx_valid vtx_last vtx_data[*] scan_out[*]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Register port, a quarter of the period
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_outside -max 10.0 $reg_inputs
set_input_delay {*}$port_outside -min 0.0 $reg_inputs
set_output_delay {*}$port_outside -max 10.0 $reg_outputs
set_output_delay {*}$port_outside -min 0.0 $reg_outputs
