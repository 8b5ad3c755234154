# Scalar unit timing at the slow corner

set liberty $::env(SCALAR_LIBERTY)
set out $::env(SCALAR_OUT)

read_liberty $liberty
read_verilog $out/scalar_unit.v
link_design scalar_unit

# Clock and derate
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty 0.25 [get_clocks clk]
set_timing_derate -late 1.10
set_timing_derate -early 0.90

# Interface
set_input_delay 3.75 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 0.0 -clock clk [all_outputs]
set_false_path -from [get_ports rst_n]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [delete_from_list [all_inputs] [get_ports clk]]
set_load 0.02 [all_outputs]

# Report
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -digits 3
report_tns
report_wns

# Fail on a setup or hold violation
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts "setup slack $setup_slack, hold slack $hold_slack"
if {$setup_slack < 0.0 || $hold_slack < 0.0} {
  puts "FAIL: timing violated"
  exit 1
}
puts "PASS: timing met"
