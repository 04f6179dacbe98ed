source $::env(FLOW_DIR)/yerres_sgm/legalize.tcl

# partition clock spine
# The tree builder cannot put a branch point on a partition, so the spine
# is drawn here. A trunk of buffers, one in each channel at the height of
# the partitions' Metal5 corridor, runs west. The global router takes each
# layer's obstructions of a macro by their bounding box, so it sees no
# corridor, and each hop runs round the partition: up its channel on
# Metal4, along the north strip on Metal5 and down the next channel, some
# 3,300 to 3,450 um. The trunk buffer in a channel also feeds the leaf
# buffer beside the partition's clock pin. The top's own registers hang on
# clk_top, whose tree is built by the tree builder alone. Trim buffers
# ahead of the leaves and a chain ahead of the top's tree are sized after
# the tree is built (balance.tcl).
set block [ord::get_db_block]
set ::spine_master [[ord::get_db] findMaster sg13g2_buf_16]
set clock_net [[$block findBTerm clk] getNet]

proc spine_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::spine_master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc spine_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set partitions {}
foreach index {0 1 2 3} {
  lappend partitions [$block findInst u_pair$index]
}
set pin_y {}
foreach partition $partitions {
  set pin [$partition findITerm clk]
  lappend pin_y [ord::dbu_to_microns [lindex [$pin getAvgXY] 2]]
  $pin disconnect
}

# channel centres east of each partition, and the corridor's height
set channel {}
foreach partition $partitions {
  set box [$partition getBBox]
  lappend channel [expr {[ord::dbu_to_microns [$box xMax]] + 12.0}]
}
set corridor_y [expr {[ord::dbu_to_microns [[[lindex $partitions 0] getBBox] yMin]] + $::env(PARTITION_CORRIDOR_Y)}]

# trunk from the east, a leaf per partition
set spine_nets {}
set trunk_input {}
foreach index {3 2 1 0} {
  set trunk [spine_buffer clk_spine_trunk_$index [lindex $channel $index] $corridor_y]
  set leaf [spine_buffer clk_spine_leaf_$index [lindex $channel $index] [lindex $pin_y $index]]
  if {$trunk_input ne ""} {
    [$trunk findITerm A] connect $trunk_input
  }
  set trunk_net [spine_net clknet_spine_trunk_$index]
  [$trunk findITerm X] connect $trunk_net
  [$leaf findITerm A] connect $trunk_net
  set leaf_net [spine_net clknet_spine_leaf_$index]
  [$leaf findITerm X] connect $leaf_net
  [[lindex $partitions $index] findITerm clk] connect $leaf_net
  lappend spine_nets $trunk_net $leaf_net
  set trunk_input $trunk_net
}
set first_trunk [$block findInst clk_spine_trunk_3]

# return hop for u_pair3
# Each hop is mostly wire, whose delay scales less between the corners
# than a cell's, so that trims, being cells, match partitions with unlike
# wire at one corner only. u_pair3, which had no hop, takes its clock from
# a return buffer beside clk_spine_trunk_2, fed at the end of its trunk
# hop, and a hop back, as the top's tree does: two hops, as u_pair1 has.
# The same for u_pair2 (three hops) left it the furthest from the top in a
# trial, so it keeps its one.
set index 3
set west [expr {$index - 1}]
set return_buffer [spine_buffer clk_spine_return_$index [lindex $channel $west] [expr {$corridor_y + 15.12}]]
[$return_buffer findITerm A] connect [$block findNet clknet_spine_trunk_$index]
set return_net [spine_net clknet_spine_return_$index]
[$return_buffer findITerm X] connect $return_net
set leaf [$block findInst clk_spine_leaf_$index]
set leaf_input [$leaf findITerm A]
$leaf_input disconnect
$leaf_input connect $return_net
lappend spine_nets $return_net
# The hop back has one gate at its end, and the router may run it on
# Metal3 round a partition, joined to its driver only above: a diode
# beside the leaf protects it, since the antenna repair leaves the
# spine's nets alone.
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] clk_spine_diode_$index]
[$diode findITerm A] connect $return_net
set box [$leaf getBBox]
$diode setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 3.78]}]
$diode setPlacementStatus PLACED
global_connect

# the top's own sinks on clk_top
# The top's tree takes its clock from a return buffer beside
# clk_spine_trunk_2, one hop out, and a hop back to a root 200 um into the
# top region, so that its wire lies amid the partitions' (about two hops
# against their one to three).
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set top_return [spine_buffer clk_top_return [lindex $channel 2] [expr {$corridor_y + 7.56}]]
[$top_return findITerm A] connect [$block findNet clknet_spine_trunk_3]
set return_net [spine_net clknet_top_return]
[$top_return findITerm X] connect $return_net
lappend spine_nets $return_net
set top_root [spine_buffer clk_top_root [expr {[lindex $channel 3] + 200.0}] $corridor_y]
set top_net [spine_net clk_top]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $top_net
}
[$top_root findITerm X] connect $top_net

# one strong driver at the port for the trunk
set port_root [spine_buffer clk_port_root \
  [expr {[ord::dbu_to_microns [$port_box xMin]] - 20.0}] [ord::dbu_to_microns [$port_box yMin]]]
set feed_net [spine_net clk_feed]
[$port_root findITerm A] connect $clock_net
[$port_root findITerm X] connect $feed_net
[$top_root findITerm A] connect $return_net
[$first_trunk findITerm A] connect $feed_net
foreach net $spine_nets {
  $net setDoNotTouch 1
}

# A hop has no room for a repeater on its way. Wide wires were tried
# (1.6 um): global routing dropped the rule for congestion and detailed
# routing then kept 80 violations after 45 rounds, so the hops keep the
# default width and the trims absorb them.

# nets the tree builder may buffer: clk_top, pclk and every gated branch
set tree_nets [list clk_top [[[$block findBTerm pclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}
puts "clock spine: trunk at y $corridor_y um, channels $channel um, pins at $pin_y um; tree nets [llength $tree_nets]"
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets $tree_nets]

# pixel nets held from the repairs until the timing ECO
source $::env(FLOW_DIR)/yerres_sgm/held_nets.tcl
hold_nets 1
