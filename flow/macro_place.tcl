# ----------------------------------------------------------------------------
# macro_place.tcl
# Places the SRAMs in data-flow order, west to east
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set micron  [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x  [expr {double([$core xMin]) / $micron}]
set core_y  [expr {double([$core yMin]) / $micron}]
set core_w  [expr {double([$core dx]) / $micron}]
set core_h  [expr {double([$core dy]) / $micron}]

# Region edges follow the floorplan table for a 212 um core and stretch with
# the outline, so that the west-to-east order keeps its proportions.
set stretch        [expr {$core_w / 212.0}]
set pin_channel    8.0
set shared_channel 11.56
set halo           $::env(MACRO_ROWS_HALO_X)

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------

set delay_line {}
set buffers    {}
set stores     {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  switch -glob -- $name {
    u_delay_line.* { lappend delay_line $inst }
    u_lane*        { lappend buffers $inst }
    u_fft_engine.* { lappend stores $inst }
    default        { utl::error FLW 910 "macro $name belongs to no floorplan region" }
  }
}
# one burst buffer for each lane, LANES being 2 or 3
if {[llength $delay_line] != 1 || [llength $buffers] ni {2 3} || [llength $stores] != 4} {
  utl::error FLW 911 "expected 1 delay line, 2 or 3 burst buffers and 4 stores, found\
    [llength $delay_line], [llength $buffers] and [llength $stores]"
}
proc by_name {insts} {
  set named {}
  foreach inst $insts { dict set named [$inst getName] $inst }
  lmap name [lsort -dictionary [dict keys $named]] { dict get $named $name }
}
set buffers [by_name $buffers]
set stores  [by_name $stores]

proc macro_width  {inst} { expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc macro_height {inst} { expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# The fakeram pins all lie on the west edge of the view, so N faces them
# west and FN (MY) faces them east. place_macro puts the pins on the M4
# tracks, which the outline keeps in step with the core edges.
proc put {inst origin x y orientation} {
  lassign $origin core_x core_y
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orientation
}
set origin [list $core_x $core_y]

# ----------------------------------------------------------------------------
# Delay line: south edge, pins east to the DDC
# ----------------------------------------------------------------------------

set inst [lindex $delay_line 0]
set delay_x [expr {40.0 * $stretch}]
put $inst $origin $delay_x 0.0 MY
set delay_channel [list [expr {$delay_x + [macro_width $inst]}] 0.0 \
                        [expr {$delay_x + [macro_width $inst] + $pin_channel}] [macro_height $inst]]

# ----------------------------------------------------------------------------
# Burst buffers: north edge, each with a pin channel to its east
# ----------------------------------------------------------------------------

set buffer_channels {}
set x [expr {65.0 * $stretch + $halo}]
foreach inst $buffers {
  set y [expr {$core_h - [macro_height $inst]}]
  put $inst $origin $x $y MY
  set channel_x [expr {$x + [macro_width $inst]}]
  lappend buffer_channels [list $channel_x $y [expr {$channel_x + $pin_channel}] $core_h]
  set x [expr {$channel_x + $pin_channel + $halo}]
}

# ----------------------------------------------------------------------------
# FFT stores: 2 x 2 on the south edge, pins facing one shared channel
# ----------------------------------------------------------------------------

# The upper store stands 1.08 um clear of the lower one. Stacked flush,
# the upper store's first read-data pin left on M4 beside the lower store's
# top edge and broke the M4 spacing rule there (run 05). The gap is inside
# the row halo, so no cells are placed in it.
set west_x    [expr {150.0 * $stretch}]
set east_x    [expr {$west_x + [macro_width [lindex $stores 0]] + $shared_channel}]
set height    [macro_height [lindex $stores 0]]
set stack_gap 1.08
set upper_y   [expr {$height + $stack_gap}]
put [lindex $stores 0] $origin $west_x 0.0      MY
put [lindex $stores 1] $origin $west_x $upper_y MY
put [lindex $stores 2] $origin $east_x 0.0      R0
put [lindex $stores 3] $origin $east_x $upper_y R0
# place_macro rounds each origin up to the pin grid, so the channel takes
# its top from the placed stores.
set store_top 0.0
foreach inst $stores {
  set store_top [expr {max($store_top, double([[$inst getBBox] yMax]) / $micron - $core_y)}]
}
set store_channel [list [expr {$west_x + [macro_width [lindex $stores 0]]}] 0.0 $east_x $store_top]

# ----------------------------------------------------------------------------
# Soft blockages over the pin channels
# ----------------------------------------------------------------------------

# The placer would otherwise fill the channels between the macros and their
# pins, and global routing would overflow at the channel mouths.
foreach box [concat [list $delay_channel] $buffer_channels [list $store_channel]] {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($core_x + $x1) * $micron)}] [expr {round(($core_y + $y1) * $micron)}] \
    [expr {round(($core_x + $x2) * $micron)}] [expr {round(($core_y + $y2) * $micron)}]]
  $blockage setSoft
}

foreach inst [concat $delay_line $buffers $stores] {
  $inst setPlacementStatus FIRM
  utl::info FLW 912 "[$inst getName] at [lmap value [$inst getLocation] {expr {$value / double($micron)}}]\
    [$inst getOrient]"
}
