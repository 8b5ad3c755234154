`verilator_config
// Scan inputs are wired by the flow's scan stitching, not by the RTL.
lint_off -rule UNUSEDSIGNAL -file "*rtl/vshader.sv" -match "*scan_in*"
// The core reset reaches the assertions' disable condition as well as the flops' asynchronous pins.
lint_off -rule SYNCASYNCNET -file "*rtl/vshader.sv" -match "*core_rst_n*"
