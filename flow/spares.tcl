# spare cell groups
# A group holds two NAND2, two NOR2, two inverters, a mux and a scan flop,
# with its own tie cells. Groups are spread over the placed logic so that
# every cell has one within 150 um, 135 here to leave room for
# legalization. That takes about 1.3% of the cell area after placement,
# and about 1.1% once the tree and timing repair have added their cells.
# A level may set ::spare_reach and ::spare_lattice (square or hex); a
# hexagonal lattice covers a wide region with about a fifth fewer groups.
# Spare flops join no scan chain, so chains are stitched before this runs.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {135 * $dbu}]
if {[info exists ::spare_reach]} {
  set reach [expr {$::spare_reach * $dbu}]
}

# Each tie cell drives at most seven pins, below the kit's fanout limit of
# 8, so repair_design leaves the tie nets alone. The flop's clock and
# scan pins are tied low and its reset tied inactive.
set group_cells {
  {flop    sg13g2_sdfrbpq_1 {D low_1 SCD low_1 SCE low_1 CLK low_1 RESET_B high}}
  {mux2    sg13g2_mux2_1    {A0 low_1 A1 low_1 S low_1}}
  {nand2_0 sg13g2_nand2_1   {A high B high}}
  {nand2_1 sg13g2_nand2_1   {A high B high}}
  {nor2_0  sg13g2_nor2_1    {A low_0 B low_0}}
  {nor2_1  sg13g2_nor2_1    {A low_0 B low_0}}
  {inv_0   sg13g2_inv_1     {A low_0}}
  {inv_1   sg13g2_inv_1     {A low_0}}
  {tiehi   sg13g2_tiehi     {L_HI high}}
  {tielo_0 sg13g2_tielo     {L_LO low_0}}
  {tielo_1 sg13g2_tielo     {L_LO low_1}}
}
set tie_nets {high low_0 low_1}

# rows and sites
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# group footprints
# Cells are packed into rows as wide as the widest cell, the flop. Where
# that block of three rows fits nowhere near, as in a strip two rows high,
# the rows are as wide as the flop and the mux, and then one row holds all.
proc spare_footprint {group_cells row_width} {
  set db [ord::get_db]
  set slots {}
  set slot_x 0
  set slot_row 0
  foreach cell $group_cells {
    set width [[$db findMaster [lindex $cell 1]] getWidth]
    if {$slot_x + $width > $row_width} {
      incr slot_row
      set slot_x 0
    }
    lappend slots [list $slot_x $slot_row]
    incr slot_x $width
  }
  return [dict create width $row_width rows [expr {$slot_row + 1}] slots $slots]
}
set widths [lmap cell $group_cells {[$db findMaster [lindex $cell 1]] getWidth}]
set group_area 0.0
foreach cell $group_cells {
  set master [$db findMaster [lindex $cell 1]]
  set group_area [expr {$group_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set footprints {}
foreach row_width [list [tcl::mathfunc::max {*}$widths] [expr {[lindex $widths 0] + [lindex $widths 1]}] \
  [tcl::mathop::+ {*}$widths]] {
  set footprint [spare_footprint $group_cells $row_width]
  dict set footprint height [expr {[dict get $footprint rows] * $row_height}]
  lappend footprints $footprint
}

# obstacles
# Blocks and their halos, and hard placement blockages.
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# cells and rows in place on a routed database
# A group added there stands on rows, where only decap and fill lie, which
# the ECO then takes out, so that legalizing it moves nothing. In the north
# strip, one row above the partitions, a group of two rows dropped onto
# logic was scattered over 250 um.
set placed {}
set row_boxes {}
if {[info exists ::spare_top_up] && $::spare_top_up} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# logic cells
# Fill, taps and other physical cells are left out. Global placement can
# leave a buffer on top of a block; it is counted where legalization will
# take it, just past the block's nearest edge inside the core.
lassign $core_box core_left core_bottom core_right core_top
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHRU ENDCAP ENDCAP_PRE ENDCAP_POST}
set margin [expr {10 * $dbu}]
set cell_x {}
set cell_y {}
set cell_area 0.0
set spare_members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in $physical_types || [string match *decap* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> index]} {
    dict lappend spare_members $index [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set exits {}
      foreach {exit_x exit_y} [list [expr {$left - $margin}] $y [expr {$right + $margin}] $y \
        $x [expr {$bottom - $margin}] $x [expr {$top + $margin}]] {
        if {$exit_x > $core_left && $exit_x < $core_right && $exit_y > $core_bottom && $exit_y < $core_top} {
          lappend exits [list $exit_x $exit_y [expr {abs($exit_x - $x) + abs($exit_y - $y)}]]
        }
      }
      lassign [lindex [lsort -integer -index 2 $exits] 0] x y
      break
    }
  }
  lappend cell_x $x
  lappend cell_y $y
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# places of cells drawn later
# A caller may name places, in microns, where cells will stand that are
# not placed yet, such as a clock spine in a channel; each counts as a cell.
if {[info exists ::spare_later_places]} {
  foreach place $::spare_later_places {
    lassign $place x y
    lappend cell_x [expr {round($x * $dbu)}]
    lappend cell_y [expr {round($y * $dbu)}]
  }
}

# grid pitch
# A square grid reaches every point within its pitch over the square root
# of two. Finer grids were tried and needed more groups, not fewer.
set pitch [expr {int($reach * sqrt(2.0))}]

# offsets to try around an anchor, nearest first
set offsets {}
for {set dy -20} {$dy <= 20} {incr dy} {
  for {set dx -160} {$dx <= 160} {incr dx 4} {
    lappend offsets [list $dx $dy [expr {hypot($dx * $site_width, $dy * $row_height)}]]
  }
}
set offsets [lsort -real -index 2 $offsets]
set lattice square
if {[info exists ::spare_lattice]} {
  set lattice $::spare_lattice
}
set context [dict create footprints $footprints core $core_box obstacles $obstacles placed $placed rows $row_boxes \
  offsets $offsets site_width $site_width row_height $row_height reach $reach lattice $lattice]

# The footprint is snapped to sites and rows and moved to the nearest
# spot that lies in the core and clear of every obstacle. The origin
# carries the footprint's index and its centre.
proc spare_origin {x y context} {
  dict with context {}
  lassign $core core_left core_bottom core_right core_top
  set span_x [expr {[tcl::mathfunc::max {*}[lmap footprint $footprints {dict get $footprint width}]] + 161 * $site_width}]
  set span_y [expr {24 * $row_height}]
  foreach box $placed {
    lassign $box left bottom right top
    if {$right > $x - $span_x && $left < $x + $span_x && $top > $y - $span_y && $bottom < $y + $span_y} {
      lappend obstacles $box
    }
  }
  set index 0
  foreach footprint $footprints {
    set width [dict get $footprint width]
    set height [dict get $footprint height]
    set left [expr {$core_left + round(($x - $width / 2.0 - $core_left) / $site_width) * $site_width}]
    set bottom [expr {$core_bottom + round(($y - $height / 2.0 - $core_bottom) / $row_height) * $row_height}]
    foreach offset $offsets {
      lassign $offset dx dy
      set x0 [expr {$left + $dx * $site_width}]
      set y0 [expr {$bottom + $dy * $row_height}]
      set x1 [expr {$x0 + $width}]
      set y1 [expr {$y0 + $height}]
      if {$x0 < $core_left || $y0 < $core_bottom || $x1 > $core_right || $y1 > $core_top} {
        continue
      }
      set clear 1
      for {set row_y $y0} {$row_y < $y1 && [dict size $rows]} {incr row_y $row_height} {
        set on_row 0
        if {[dict exists $rows $row_y]} {
          foreach row [dict get $rows $row_y] {
            lassign $row row_left row_right
            if {$row_left <= $x0 && $row_right >= $x1} {
              set on_row 1
              break
            }
          }
        }
        if {!$on_row} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      foreach obstacle $obstacles {
        lassign $obstacle obstacle_left obstacle_bottom obstacle_right obstacle_top
        if {$x0 < $obstacle_right && $x1 > $obstacle_left && $y0 < $obstacle_top && $y1 > $obstacle_bottom} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $x0 $y0 $index [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}]]
      }
    }
    incr index
  }
  set width [dict get [lindex $footprints 0] width]
  set height [dict get [lindex $footprints 0] height]
  set left [expr {$core_left + round(($x - $width / 2.0 - $core_left) / $site_width) * $site_width}]
  set bottom [expr {$core_bottom + round(($y - $height / 2.0 - $core_bottom) / $row_height) * $row_height}]
  utl::warn FLW 901 "no clear spot for a spare group near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
  return [list $left $bottom 0 [expr {$left + $width / 2}] [expr {$bottom + $height / 2}]]
}

# anchor amid the cells beyond reach around the farthest one
proc spare_anchor {cell_x cell_y nearest farthest reach} {
  set far_x [lindex $cell_x $farthest]
  set far_y [lindex $cell_y $farthest]
  set around {}
  foreach cx $cell_x cy $cell_y distance $nearest {
    if {$distance > $reach && hypot($cx - $far_x, $cy - $far_y) <= $reach} {
      lappend around [list $cx $cy]
    }
  }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $around {lindex $point 0}]] / double([llength $around])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $around {lindex $point 1}]] / double([llength $around])}]
  return [lrange [lindex [lsort -real -index 2 [lmap point $around {
    list {*}$point [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
  }]] 0] 0 1]
}

# groups for one grid
# Each grid square with a fair share of the logic gets a group on the
# cell nearest to the centroid of its cells, so that no group lands on a
# block. Then each cell's distance to its nearest group is checked, and a
# cell still out of reach gets a group amid the uncovered cells around it.
proc spare_grid {cell_x cell_y pitch shift_x shift_y context} {
  set reach [dict get $context reach]
  set members {}
  set index 0
  if {[dict get $context lattice] eq "hex"} {
    # rows 1.5 reaches apart, points a reach times the root of three apart
    # along them, every other row shifted by half
    set row_pitch [expr {1.5 * $reach}]
    set column_pitch [expr {sqrt(3.0) * $reach}]
    foreach x $cell_x y $cell_y {
      set row [expr {int(floor(($y - $shift_y) / $row_pitch))}]
      set best ""
      foreach candidate_row [list $row [expr {$row + 1}]] {
        set offset [expr {$shift_x + ($candidate_row % 2) * $column_pitch / 2}]
        set column [expr {int(round(($x - $offset) / $column_pitch))}]
        set distance [expr {hypot($x - $offset - $column * $column_pitch, $y - $shift_y - $candidate_row * $row_pitch)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance "$column,$candidate_row"]
        }
      }
      dict lappend members [lindex $best 1] $index
      incr index
    }
  } else {
    foreach x $cell_x y $cell_y {
      dict lappend members "[expr {int(floor(($x - $shift_x) / double($pitch)))}],[expr {int(floor(($y - $shift_y) / double($pitch)))}]" $index
      incr index
    }
  }
  set least_members [expr {0.4 * [llength $cell_x] / max(1, [dict size $members])}]
  set pending {}
  foreach key [lsort [dict keys $members]] {
    set indices [dict get $members $key]
    if {[llength $indices] < $least_members} {
      continue
    }
    set mean_x [expr {[tcl::mathop::+ {*}[lmap i $indices {lindex $cell_x $i}]] / double([llength $indices])}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap i $indices {lindex $cell_y $i}]] / double([llength $indices])}]
    set best [lindex [lsort -real -index 1 [lmap i $indices {
      list $i [expr {hypot([lindex $cell_x $i] - $mean_x, [lindex $cell_y $i] - $mean_y)}]
    }]] 0 0]
    lappend pending [list [lindex $cell_x $best] [lindex $cell_y $best]]
  }

  set origins {}
  set nearest [lrepeat [llength $cell_x] Inf]
  set rounds 0
  while {1} {
    foreach anchor $pending {
      set origin [spare_origin {*}$anchor $context]
      lappend origins $origin
      lassign $origin - - - center_x center_y
      set nearest [lmap cx $cell_x cy $cell_y distance $nearest {
        expr {min($distance, hypot($cx - $center_x, $cy - $center_y))}
      }]
    }
    if {[llength $cell_x] == 0} {
      break
    }
    set farthest [lindex [lsort -real -decreasing -indices $nearest] 0]
    if {[lindex $nearest $farthest] <= $reach || [incr rounds] > 100} {
      break
    }
    set pending [list [spare_anchor $cell_x $cell_y $nearest $farthest $reach]]
  }
  return [list $origins [tcl::mathfunc::max 0 {*}$nearest]]
}

# groups added on a routed database
# Repair and the ECOs add cells after the groups are placed, some far from
# any, such as a repeater in a channel. With ::spare_top_up set, each cell
# beyond 145 um of the groups' centres (150 allowed, less what legalizing
# a new group may move it) gets a new group amid the cells around it.
proc spare_top_up {cell_x cell_y centers reach context} {
  set nearest [lmap cx $cell_x cy $cell_y {
    set distance Inf
    foreach center $centers {
      set distance [expr {min($distance, hypot($cx - [lindex $center 0], $cy - [lindex $center 1]))}]
    }
    set distance
  }]
  set origins {}
  while {[llength $cell_x] && [llength $origins] < 20} {
    set farthest [lindex [lsort -real -decreasing -indices $nearest] 0]
    if {[lindex $nearest $farthest] <= $reach} {
      break
    }
    set origin [spare_origin {*}[spare_anchor $cell_x $cell_y $nearest $farthest $reach] $context]
    lappend origins $origin
    lassign $origin - - - center_x center_y
    set nearest [lmap cx $cell_x cy $cell_y distance $nearest {
      expr {min($distance, hypot($cx - $center_x, $cy - $center_y))}
    }]
  }
  return [list $origins [tcl::mathfunc::max 0 {*}$nearest]]
}

set top_up [expr {[info exists ::spare_top_up] && $::spare_top_up}]
set origins {}
set worst Inf
if {$top_up} {
  set centers {}
  dict for {index members} $spare_members {
    lappend centers [list [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}] \
      [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]]
  }
  lassign [spare_top_up $cell_x $cell_y $centers [expr {145 * $dbu}] $context] origins worst
  set first_group [expr {[dict size $spare_members] ? [tcl::mathfunc::max {*}[dict keys $spare_members]] + 1 : 0}]
} else {
  # grid shifts
  # Nine shifts of the grid are tried and the one with fewest groups kept.
  set first_group 0
  set step_width [expr {$lattice eq "hex" ? sqrt(3.0) * $reach : $pitch}]
  set step_height [expr {$lattice eq "hex" ? 1.5 * $reach : $pitch}]
  foreach step_x {0 1 2} {
    foreach step_y {0 1 2} {
      lassign [spare_grid $cell_x $cell_y $pitch [expr {$core_left + $step_x * $step_width / 3}] \
        [expr {$core_bottom + $step_y * $step_height / 3}] $context] trial_origins trial_worst
      if {$origins eq "" || [llength $trial_origins] < [llength $origins] ||
          ([llength $trial_origins] == [llength $origins] && $trial_worst < $worst)} {
        set origins $trial_origins
        set worst $trial_worst
      }
    }
  }
}

# instances
# Combinational spares and ties are dont_touch. The flop stays free,
# because the tree builder stops on a dont_touch flop (ODB-0370). Supply
# pins are joined first, since global_connect skips dont_touch cells.
set group $first_group
set untouchable {}
foreach origin $origins {
  lassign $origin left bottom footprint
  set slots [dict get [lindex $footprints $footprint] slots]
  set nets {}
  foreach name $tie_nets {
    dict set nets $name [odb::dbNet_create $block "spare_${group}_$name"]
  }
  foreach cell $group_cells slot $slots {
    lassign $cell role master_name pins
    lassign $slot slot_x slot_row
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${group}_$role"]
    set y [expr {$bottom + $slot_row * $row_height}]
    if {[dict exists $row_orient $y]} {
      $inst setOrient [dict get $row_orient $y]
    }
    $inst setLocation [expr {$left + $slot_x}] $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [dict get $nets $net]
    }
    if {$role ne "flop"} {
      lappend untouchable $inst
    }
  }
  incr group
}
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

# report
set added [llength $origins]
set spare_area [expr {($added + [dict size $spare_members]) * $group_area}]
if {$top_up} {
  puts [format "spare groups: %d added to %d" $added [dict size $spare_members]]
} else {
  puts [format "spare groups: %d on a %s lattice of %.0f um reach" $added $lattice [expr {$reach / double($dbu)}]]
}
puts [format "spare area: %.1f um2, %.2f%% of %.1f um2 of cells" \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "spare reach: farthest cell %.1f um from a group before legalization" [expr {$worst / double($dbu)}]]
