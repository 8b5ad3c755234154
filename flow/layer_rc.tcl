# Routing layer capacitance fitted to this layout's extraction
# scripts/fit_layer_cap.py fitted each layer's capacitance per micron by least squares over the
# routed signal nets of run e10e: each net's extracted capacitance (the kit's extraction rules,
# nominal, ground and coupling together) against its routed length on Metal2 to Metal5. Its printed
# values are written here; the resistances are the platform's. The platform's values, correlated on
# small designs, give Metal5 less than half of its extracted capacitance on this layout (record
# "A second round of the timing ECO on extracted wires"), so every repair on global-route estimates
# under-buffered the long Metal5 nets over the SRAM columns.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.557E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.976E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.572E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.819E-04
