# ----------------------------------------------------------------------------
# route_layers.tcl
# Clock nets on the layers of their estimate
# ----------------------------------------------------------------------------

# The tree is built on M5 wire estimates. With the signal range alone the
# router took the clock nets down to M2 and M3 as well, and run 13's window
# grew from 80.1 ps after the tree to 137.1 ps after routing. The clock nets
# are kept on M5 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
utl::info FLW 970 "clock nets on $::env(MIN_CLOCK_ROUTING_LAYER) to $::env(MAX_CLOCK_ROUTING_LAYER)"

# The fanout bound of placement repair holds for the repair at global route.
source $::env(FLOW_SCRIPTS)/fanout.tcl
