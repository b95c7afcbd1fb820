# ----------------------------------------------------------------------------
# ndr_layers.tcl
# Tree rules above the routing layers
# ----------------------------------------------------------------------------

# The tree builder's rules double the width and spacing of every layer, the
# Pad layer's 2 um spacing too. The detailed router widens each of its
# windows by the largest spacing of any rule, so in run 17 every window held
# about twice the shapes of run 13's, which had no rule: detailed routing
# took 90 min and 47 GB against 45 min and 23 GB. Nothing is routed above
# the top routing layer, so the rules there take that layer's values.
# The tree stage clears the flow's layer variables, so the top routing
# layer comes from the block, where the floorplan stage set it.
set tech      [ord::get_db_tech]
set top_layer [$tech findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]]
if {$top_layer eq "NULL"} { utl::error FLW 976 "no top routing layer in the block" }
foreach rule [[ord::get_db_block] getNonDefaultRules] {
  set top_rule [$rule getLayerRule $top_layer]
  if {$top_rule eq "NULL"} { continue }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= [$top_layer getRoutingLevel]} { continue }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} { continue }
    $layer_rule setWidth   [$top_rule getWidth]
    $layer_rule setSpacing [$top_rule getSpacing]
    utl::info FLW 979 "[$rule getName] [$layer getName]: width [$top_rule getWidth], spacing [$top_rule getSpacing]"
  }
}
