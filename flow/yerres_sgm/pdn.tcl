# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# partitions by position
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sgm_pair"} {
    lappend partitions [list [ord::dbu_to_microns [[$inst getBBox] xMin]] $inst]
  }
}
set partitions [lsort -real -index 0 $partitions]
set box [[lindex $partitions 0 1] getBBox]
set partition_pitch [expr {[lindex $partitions 1 0] - [lindex $partitions 0 0]}]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# cell rows, channels and the top-logic region
# TopMetal2 straps run the whole length and are the supply pins. Each
# channel holds two pairs of TopMetal1 straps, 12 um either side of its
# centre, so that its Metal5 straps reach two TopMetal1 straps of their
# net. The top-logic region keeps straps every 15 um. The partitions'
# abstracts cover TopMetal1, which keeps these straps off the partitions.
# An offset places the centre of a pair's first strap, which is VSS.
set pair_width 2.5
set pair_spacing 1.64
set first [expr {-($pair_width + $pair_spacing) / 2.0}]
set channel_centre [expr {($core_x + [lindex $partitions 0 0]) / 2.0 - $core_x}]
set region_x [expr {[ord::dbu_to_microns [[[lindex $partitions end 1] getBBox] xMax]] - $core_x}]
set region_pairs [expr {int(([ord::dbu_to_microns [[$block getCoreArea] dx]] - $region_x - 25.5) / 30.0) + 1}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach side {-12.0 12.0} {
  add_pdn_stripe -grid core -layer TopMetal1 -width $pair_width -spacing $pair_spacing \
    -pitch [format %.3f $partition_pitch] -offset [format %.3f [expr {$channel_centre + $side + $first}]] \
    -number_of_straps [llength $partitions]
}
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 30.0 -offset [format %.3f [expr {$region_x + 7.5}]] \
  -number_of_straps $region_pairs
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps in the channels and the top-logic region
# They lie in a grid of their own because Metal5 runs parallel to the
# followpins; in the followpins' grid pdngen takes every row between two
# Metal5 straps for an unconnected channel and fails to repair them. Each
# strap is centred on a followpin of its own net, so that the rows' stacked
# vias to TopMetal1 land on it, and the gap between two pairs is centred on
# the clock corridor. The partitions' own Metal5 obstructions with the halo
# below keep the straps off them.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set corridor [expr {[ord::dbu_to_microns [$box yMin]] + $::env(PARTITION_CORRIDOR_Y) - [ord::dbu_to_microns [[$block getCoreArea] yMin]]}]
set metal5_pitch [expr {12 * $row_height}]
set metal5_offset [expr {fmod(floor(($corridor - ($metal5_pitch + 3 * $row_height) / 2) / (2 * $row_height)) * 2 * $row_height, $metal5_pitch)}]
define_pdn_grid -name metal5 -voltage_domains CORE
add_pdn_stripe -grid metal5 -layer Metal5 -width 2.0 -pitch [format %.2f $metal5_pitch] \
  -spacing [format %.2f [expr {3 * $row_height - 2.0}]] -offset [format %.2f $metal5_offset] -starts_with GROUND
add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1}

# SRAMs
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions, joined at their TopMetal1 supply pins
# The halo reaches over the north strip too, whose rails are fed along
# their followpins from the channels, so that the strip holds no TopMetal1
# stubs beside the pixel ports' buffers.
set north [expr {[ord::dbu_to_microns [expr {[[$block getCoreArea] yMax] - [$box yMax]}]]}]
define_pdn_grid -name partition -macro -cells sgm_pair -voltage_domains CORE -grid_over_boundary \
  -halo [list 2.0 0.0 2.0 [format %.2f $north]]
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
