# chains first, since the spare flops join none
source $::env(FLOW_DIR)/yerres_sgm/scan_chains.tcl

# the clock spine's places in each channel (pre_cts.tcl), which spare
# groups must reach too: its trunk, return and leaf buffers
set block [ord::get_db_block]
set ::spare_later_places {}
foreach index {0 1 2 3} {
  set partition [$block findInst u_pair$index]
  set box [$partition getBBox]
  set x [expr {[ord::dbu_to_microns [$box xMax]] + 12.0}]
  set corridor_y [expr {[ord::dbu_to_microns [$box yMin]] + $::env(PARTITION_CORRIDOR_Y)}]
  set pin_y [ord::dbu_to_microns [lindex [[$partition findITerm clk] getAvgXY] 2]]
  lappend ::spare_later_places [list $x $corridor_y] [list $x [expr {$corridor_y + 7.56}]] \
    [list $x [expr {$corridor_y + 15.12}]] [list $x $pin_y]
}
# The pin ECO adds a group wherever later cells lie beyond 145 um of the
# groups (flow/eco_pins.tcl), so the placed groups may reach 140 um, on
# the lattice that covers the top-logic region with fewest.
set ::spare_lattice hex
set ::spare_reach 140
source $::env(FLOW_DIR)/spares.tcl
