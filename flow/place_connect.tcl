# ----------------------------------------------------------------------------
# place_connect.tcl
# Ties the supply pins of cells added during placement
# ----------------------------------------------------------------------------

# Port and repair buffers join no supply net until the global connection
# rules stored with the grid are applied again.
global_connect
