# ----------------------------------------------------------------------------
# eco_functional_splice.tcl
# New wires of an edit's nets into its database
# ----------------------------------------------------------------------------

# Run by 'make eco-layout' after eco_functional_route.tcl. Reads the edit's
# FUNCTIONAL_STEM.odb, copies the wire of each changed net from
# FUNCTIONAL_STEM_routed.odb and writes 5_2_eco.odb, in which every other
# wire stays as it was.

source $::env(SCRIPTS_DIR)/util.tcl
set stem $::env(FUNCTIONAL_STEM)

read_db $::env(RESULTS_DIR)/$stem.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/${stem}_routed.odb
set routed_block [[$routed getChip] getBlock]

# A wire is copied entry for entry, and its entries name layers and vias by
# their number in the technology: both technologies must number them alike.
foreach kind {Layers Vias} {
  set ours   [lmap item [$tech get$kind] { $item getName }]
  set theirs [lmap item [[$routed getTech] get$kind] { $item getName }]
  if {$ours ne $theirs} { utl::error FLW 848 "the routing session's [string tolower $kind] differ from the database's" }
}

# Block vias and terminal entries would name objects of the other block.
set decoder [odb::dbWireDecoder]
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set foreign [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM]

set stream [open $::env(RESULTS_DIR)/${stem}_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream

# held nets that the routing freed and routed again
if {[file exists $::env(RESULTS_DIR)/${stem}_freed.txt]} {
  set stream [open $::env(RESULTS_DIR)/${stem}_freed.txt]
  set freed [lsort -unique [split [string trim [read $stream]] \n]]
  close $stream
  utl::info FLW 856 "[llength $freed] freed nets rerouted: $freed"
  lappend names {*}$freed
}

# nets near the edit that the routing session kept as routed nets
if {[file exists $::env(RESULTS_DIR)/${stem}_near.txt]} {
  set stream [open $::env(RESULTS_DIR)/${stem}_near.txt]
  set near [lsearch -all -inline -not -exact [split [string trim [read $stream]] \n] ""]
  close $stream
  utl::info FLW 864 "[llength $near] nets near the edit copied too"
  lappend names {*}$near
}

set total 0
foreach name $names {
  set source_net [$routed_block findNet $name]
  set net [$block findNet $name]
  if {$source_net eq "NULL" || $net eq "NULL" || [$source_net getWire] eq "NULL"} {
    utl::error FLW 849 "$name: no routed wire to copy"
  }
  set source [$source_net getWire]
  $decoder begin $source
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$code in $foreign} { utl::error FLW 850 "$name: its wire names a block via or a terminal" }
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set wire [odb::dbWire_create $net]
  $wire append $source
  set length 0.0
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} { set length [expr {$length + [$shape getLength] / double([$block getDbUnitsPerMicron])}] }
    }
  }
  set total [expr {$total + $length}]
  utl::info FLW 851 [format "%s: %.2f um" $name $length]
}
utl::info FLW 852 [format "%d nets spliced, %.1f um of wire" [llength $names] $total]
odb::dbDatabase_destroy $routed

log_cmd write_db $::env(RESULTS_DIR)/5_2_eco.odb
