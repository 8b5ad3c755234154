# Time a reset's assertion in every stage of the flow
# The flow loads the SDC that it wrote itself, and that keeps no Tcl variable, so each stage sets
# the one that the project SDC sets: a cleared flop's output is then timed from its clear pin, and
# a reset's assertion is a path from the synchronizer's clk edge to the SRAM pins, the clock-gate
# enables, the flops without a clear and the output ports.
set ::sta_preset_clear_arcs_enabled 1
