# legalize and route an ECO's changes on the routed database
# Called inside global_route -start_incremental with the instances and
# their places from before the change, the nets that lost a pin to a
# removed cell, and the nets to store from their drivers: decap within reach of new or
# resized cells makes room, detailed placement legalizes them, the nets
# of new and moved cells lose their wires and are routed again, antenna
# repair follows as after the first routing, and plain fill returns.
# the level's own legalizer reach, where it has one
set level_legalize $::env(FLOW_DIR)/$::env(DESIGN_NAME)/legalize.tcl
if {[file exists $level_legalize]} {
  source $level_legalize
}

proc eco_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

# paths stored from the driver
# The router stores a net's paths in no set order. Where the first paths
# lie at a load and the driver's part arrives later at a via stack, the
# extraction reads the net in parts (net8854 of top-route-7). The same
# paths are stored again, each after one that it touches, starting at
# the driver's pin; the drawn shapes stay as they were.
proc eco_store_from_driver {net} {
  set wire [$net getWire]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$wire eq "NULL" || $driver eq "NULL"} {
    error "eco: [$net getName] has no wire or no driver to order its paths from"
  }
  set units {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    set code [$wire getOpcode $i]
    set data [$wire getData $i]
    switch [expr {$code & 0x1f}] {
      0 {
        if {($code & 0xe0) != 0x60} {
          error "eco: [$net getName] has a path that is not a routed one (opcode $code)"
        }
        lappend units [dict create layer $data elements {} points {}]
        set x ""
        set y ""
      }
      4 - 5 {
        if {($code & 0x1f) == 4} { set x $data } else { set y $data }
        if {$x ne "" && $y ne ""} {
          set unit [lindex $units end]
          dict lappend unit elements [list point $x $y]
          dict lappend unit points [list $x $y]
          lset units end $unit
        }
      }
      8 {
        set unit [lindex $units end]
        dict lappend unit elements [list via $data]
        lset units end $unit
      }
      14 {
        set unit [lindex $units end]
        dict lappend unit elements [list rect $data [$wire getData [expr {$i + 1}]] \
          [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        lset units end $unit
        incr i 3
      }
      12 - 16 {}
      default {
        error "eco: [$net getName] holds wire opcode $code, which this ordering does not read"
      }
    }
  }
  # a unit touches another where one's point lies on the other's segment
  set segments {}
  foreach unit $units {
    set points [dict get $unit points]
    if {[llength $points] == 1} {
      lappend segments [list [concat [lindex $points 0] [lindex $points 0]]]
    } else {
      lappend segments [lmap a [lrange $points 0 end-1] b [lrange $points 1 end] {concat $a $b}]
    }
  }
  set box [$driver getBBox]
  set start -1
  set index 0
  foreach unit $units {
    foreach point [dict get $unit points] {
      lassign $point x y
      if {$start < 0 && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set start $index
      }
    }
    incr index
  }
  if {$start < 0} {
    error "eco: no path of [$net getName] starts on its driver's pin"
  }
  set order [list $start]
  set seen [dict create $start 1]
  for {set k 0} {$k < [llength $order]} {incr k} {
    set a [lindex $order $k]
    for {set b 0} {$b < [llength $units]} {incr b} {
      if {[dict exists $seen $b]} {
        continue
      }
      set near 0
      foreach {one other} [list $a $b $b $a] {
        foreach point [dict get [lindex $units $one] points] {
          lassign $point x y
          foreach segment [lindex $segments $other] {
            lassign $segment x0 y0 x1 y1
            if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
              set near 1
              break
            }
          }
          if {$near} break
        }
        if {$near} break
      }
      if {$near} {
        lappend order $b
        dict set seen $b 1
      }
    }
  }
  if {[llength $order] != [llength $units]} {
    error "eco: [$net getName]: [expr {[llength $units] - [llength $order]}] of [llength $units] paths touch nothing from its driver"
  }
  set shapes [$wire count]
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach index $order {
    set unit [lindex $units $index]
    $encoder newPath [odb::dbTechLayer_getTechLayer $tech [dict get $unit layer]] ROUTED
    foreach element [dict get $unit elements] {
      switch [lindex $element 0] {
        point { $encoder addPoint [lindex $element 1] [lindex $element 2] }
        via { $encoder addTechVia [odb::dbTechVia_getTechVia $tech [lindex $element 1]] }
        rect { $encoder addRect {*}[lrange $element 1 4] }
      }
    }
  }
  $encoder end
  if {[$wire count] != $shapes} {
    error "eco: [$net getName] held $shapes shapes and [$wire count] once stored again"
  }
  puts "eco: [$net getName]: [llength $units] paths stored again from [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

proc eco_place_and_route {before output {extra_nets {}} {ordered_nets {}}} {
  set block [ord::get_db_block]
  set new_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      lappend new_cells $inst
    }
  }
  set reach [ord::microns_to_dbu 12.0]
  set removed 0
  set decaps {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
      lappend decaps $inst
    }
  }
  foreach inst $new_cells {
    set box [$inst getBBox]
    set kept {}
    foreach other $decaps {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
          || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
        lappend kept $other
        continue
      }
      odb::dbInst_destroy $other
      incr removed
    }
    set decaps $kept
  }
  puts "eco: [llength $new_cells] new or resized cells, $removed decap cells removed"

  # The clock tree's cells and registers stay put: a clock load cell that
  # made room for a diode took its tree net's wire with it (top-route-12).
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]
        || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
        break
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # every change, for the run record
  set changes [open $::env(REPORTS_DIR)/${output}_changes.txt w]
  set now {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set now $name 1
    lassign [$inst getLocation] x y
    set where [format "%.2f %.2f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {![dict exists $before $name]} {
      puts $changes "new $name $master at $where"
    } elseif {[lindex [dict get $before $name] 1] ne $master} {
      puts $changes "resized $name [lindex [dict get $before $name] 1] to $master at $where"
    } elseif {[lindex [dict get $before $name] 0] ne [$inst getLocation]} {
      if {![string match sg13g2_fill* $master] && ![string match sg13g2_decap* $master]} {
        puts $changes "moved $name $master to $where"
      }
    }
  }
  dict for {name entry} $before {
    if {![dict exists $now $name] && ![string match sg13g2_fill* [lindex $entry 1]]
        && ![string match sg13g2_decap* [lindex $entry 1]]} {
      puts $changes "removed $name [lindex $entry 1]"
    }
  }
  puts $changes "removed $removed decap cells beside new or resized cells"
  close $changes

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  # nets that lost a pin to a removed cell
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1
  # a diode may go on a kept net too, such as a clock trunk
  set kept_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept_nets $net
    }
  }
  for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  foreach name $ordered_nets {
    eco_store_from_driver [$block findNet $name]
  }
  orfs_write_db $::env(RESULTS_DIR)/$output.odb
  check_antennas -report_file $::env(REPORTS_DIR)/${output}_antenna.log
}
