# measures and edits of the clock spine's trims and of the chain ahead of
# the top's tree
proc balance_ns {value} {
  return [expr {abs($value) < 1e-3 ? $value * 1e9 : $value}]
}

# the clock at each partition's pin
proc balance_pin_arrival {index corner} {
  # the measurement brings the arrivals up to date
  ::clock_arrival::measure clk
  set pin [sta::find_pin u_pair$index/clk]
  return [balance_ns [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]]
}

proc balance_add {index} {
  set block [ord::get_db_block]
  set top_root [$block findInst clk_top_root]
  set box [$top_root getBBox]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_top_delay_$index]
  $inst setLocation [expr {[$box xMin] - [ord::microns_to_dbu 20.0]}] \
    [expr {[$box yMin] + [ord::microns_to_dbu 3.78] * ($index % 40) - [ord::microns_to_dbu 75.0]}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_top_delay_$index]
  $net setSigType CLOCK
  set root_input [$top_root findITerm A]
  set feed [$root_input getNet]
  set kept [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $root_input disconnect
  [$inst findITerm A] connect $feed
  [$inst findITerm X] connect $net
  $root_input connect $net
  $feed setDoNotTouch $kept
}

proc balance_remove {index} {
  set block [ord::get_db_block]
  set inst [$block findInst clk_top_delay_$index]
  set root_input [[$block findInst clk_top_root] findITerm A]
  set feed [[$inst findITerm A] getNet]
  set net [[$inst findITerm X] getNet]
  set kept [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $root_input disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $root_input connect $feed
  $feed setDoNotTouch $kept
}

# a trim buffer ahead of a leaf of the spine
proc balance_trim_add {index count} {
  set block [ord::get_db_block]
  set leaf [$block findInst clk_spine_leaf_$index]
  set box [$leaf getBBox]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_spine_trim_${index}_$count]
  $inst setLocation [$box xMin] [expr {[$box yMin] + [ord::microns_to_dbu 3.78] * ($count + 1)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_spine_trim_${index}_$count]
  $net setSigType CLOCK
  set leaf_input [$leaf findITerm A]
  set feed [$leaf_input getNet]
  $feed setDoNotTouch 0
  $leaf_input disconnect
  [$inst findITerm A] connect $feed
  [$inst findITerm X] connect $net
  $leaf_input connect $net
  $feed setDoNotTouch 1
  $net setDoNotTouch 1
}

# the trim buffer nearest the leaf goes
proc balance_trim_remove {index count} {
  set block [ord::get_db_block]
  set leaf [$block findInst clk_spine_leaf_$index]
  set inst [$block findInst clk_spine_trim_${index}_$count]
  set leaf_input [$leaf findITerm A]
  set feed [[$inst findITerm A] getNet]
  set net [[$inst findITerm X] getNet]
  $feed setDoNotTouch 0
  $net setDoNotTouch 0
  $leaf_input disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $leaf_input connect $feed
  $feed setDoNotTouch 1
}

# the clock's rising arrival at any pin
proc balance_arrival {name corner} {
  set pin [sta::find_pin $name]
  return [balance_ns [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]]
}
