# ----------------------------------------------------------------------------
# wire_type.tcl
# Rewrite a routed net's paths as ROUTED or FIXED
# ----------------------------------------------------------------------------

# The detailed router keeps a path whose wire type is FIXED and rips up the
# rest. The net-level wire type does not reach the paths, so each wire is
# decoded and encoded again with the new type.
proc set_path_type {net wire_type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }

  # Decode
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set records {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0  { lappend records [list path [$decoder getLayer] {}] }
      1  { lappend records [list junction [$decoder getJunctionValue] [$decoder getLayer] {}] }
      2  { lappend records [list short [$decoder getJunctionValue] [$decoder getLayer] {}] }
      3  { lappend records [list virtual [$decoder getJunctionValue] [$decoder getLayer] {}] }
      4  { lappend records [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5  { lappend records [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6  { lappend records [list via [$decoder getJunctionId] [$decoder getVia]] }
      7  { lappend records [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8  {
        # getRect has no Tcl binding: the four offsets follow the opcode in
        # the wire's data.
        set id [$decoder getJunctionId]
        lappend records [list rect $id {*}[lmap k {0 1 2 3} { $wire getData [expr {$id + $k}] }]]
      }
      9  { lappend records [list iterm [$decoder getITerm]] }
      10 { lappend records [list bterm [$decoder getBTerm]] }
      11 {
        set last [lindex $records end]
        lset last end [$decoder getRule]
        lset records end $last
      }
      12 { break }
      default { utl::error FLW 995 "[$net getName]: wire opcode $opcode not handled" }
    }
  }

  # Encode. The decoder restates a branch's junction as its first point,
  # which the encoder takes from the junction itself; written again, it
  # would add a zero-length segment.
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set branch ""
  set here {}
  foreach record $records {
    set values [lassign $record kind]
    switch -- $kind {
      path {
        lassign $values layer rule
        if {$rule eq ""} {
          $encoder newPath $layer $wire_type
        } else {
          $encoder newPath $layer $wire_type $rule
        }
      }
      junction - short - virtual {
        lassign $values junction layer rule
        set command [dict get {junction newPath short newPathShort virtual newPathVirtualWire} $kind]
        set arguments [list $map($junction)]
        if {$kind ne "junction"} { lappend arguments $layer }
        lappend arguments $wire_type
        if {$rule ne ""} { lappend arguments $rule }
        $encoder $command {*}$arguments
        set branch $junction
        continue
      }
      point - point_ext {
        set id [lindex $values 0]
        set xy [lrange $values 1 2]
        if {$branch ne "" && $xy eq $position($branch)} {
          set map($id) $map($branch)
        } elseif {$kind eq "point"} {
          set map($id) [$encoder addPoint {*}$xy]
        } else {
          set map($id) [$encoder addPoint {*}$xy [lindex $values 3]]
        }
        set here $xy
        set position($id) $xy
      }
      via       { lassign $values id via; set map($id) [$encoder addVia $via];     set position($id) $here }
      tech_via  { lassign $values id via; set map($id) [$encoder addTechVia $via]; set position($id) $here }
      rect      { lassign $values id a b c d; set map($id) [$encoder addRect $a $b $c $d] }
      iterm     { $encoder addITerm [lindex $values 0] }
      bterm     { $encoder addBTerm [lindex $values 0] }
    }
    set branch ""
  }
  $encoder end
  return 1
}
