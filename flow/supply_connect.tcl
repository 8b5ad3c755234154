# Supply connections of added cells

# Tie the buffers that placement and repair added to the grid nets
global_connect
