source $::env(FLOW_DIR)/yerres_sgm/pre_global_route.tcl

# diodes at the partitions' edges
# The clock stage's trial route reads only the layer settings, so the
# diodes go in here, at global routing. Every other cell is held. A diode
# whose pin faces a full row or a partition's keep-out lands where the row
# has room (up to 100 um away, beside the net's driver): letting cells step
# aside moved 426 of them up to 101 um and brought no diode nearer.
source $::env(FLOW_DIR)/yerres_sgm/edge_diodes.tcl
set ::edge_diodes_new [edge_diodes]
set ::edge_diodes_held {}
set ::edge_diodes_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::edge_diodes_before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::edge_diodes_new $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend ::edge_diodes_held $inst
  }
}
detailed_placement
foreach inst $::edge_diodes_held {
  $inst setPlacementStatus PLACED
}
set ::edge_diodes_far 0
foreach inst $::edge_diodes_new {
  set iterm [$inst findITerm A]
  set far 0
  foreach other [[$iterm getNet] getITerms] {
    if {$other ne $iterm && [[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      set box [$other getBBox]
      set here [$inst getBBox]
      set gap [expr {abs([$box xMin] - [$here xMin]) + abs([$box yMin] - [$here yMin])}]
      set far [expr {$far == 0 ? $gap : min($far, $gap)}]
    }
  }
  set ::edge_diodes_far [expr {max($::edge_diodes_far, $far)}]
}
set ::edge_diodes_moved 0
set ::edge_diodes_step 0
foreach inst $::edge_diodes_held {
  set name [$inst getName]
  if {[dict exists $::edge_diodes_before $name] && [dict get $::edge_diodes_before $name] ne [$inst getLocation]} {
    lassign [dict get $::edge_diodes_before $name] x y
    lassign [$inst getLocation] nx ny
    incr ::edge_diodes_moved
    set ::edge_diodes_step [expr {max($::edge_diodes_step, abs($nx - $x) + abs($ny - $y))}]
  }
}
puts [format "edge_diodes: %d placed, the farthest %.1f um from its nearest pin; %d other cells moved (at most %.1f um), %d held" \
  [llength $::edge_diodes_new] [ord::dbu_to_microns $::edge_diodes_far] $::edge_diodes_moved \
  [ord::dbu_to_microns $::edge_diodes_step] [llength $::edge_diodes_held]]
if {$::edge_diodes_moved > 0} {
  error "edge_diodes: $::edge_diodes_moved cells moved while held"
}
check_placement
