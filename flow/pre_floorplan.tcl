# measured area of the synthesized netlist
# Buffers are left out, since the floorplan removes them. Every flop is
# counted at the area of its scan twin, which replaces it before placement,
# and a flop without reset gets a tie cell of its own on RESET_B.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set cell_count 0
set flop_count 0
set macros {}
set tie [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set tie_area [expr {[ord::dbu_to_microns [$tie getWidth]] * [ord::dbu_to_microns [$tie getHeight]]}]
set tied {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tie} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set tied [$iterm getNet] 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros [list [string map {\\ \\\\} [$inst getName]] $name \
      [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    continue
  }
  if {[string match sg13g2_buf_* $name] || $master eq $tie} {
    continue
  }
  set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
  if {[string match sg13g2_df* $name] && $twin ne "NULL"} {
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    incr flop_count
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL" && [dict exists $tied [$reset getNet]]} {
      set area [expr {$area + $tie_area}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}

# sizes, macros and pins from the floorplan generator
file mkdir $::env(FLOORPLAN_OUT)
set measured [open $::env(FLOORPLAN_OUT)/measured.json w]
puts $measured "\{\"design\": \"$::env(DESIGN_NAME)\", \"cells\": $cell_count, \"flops\": $flop_count,"
puts $measured " \"cell_area_um2\": $cell_area,"
puts $measured " \"macros\": \[[join [lmap m $macros {format {["%s", "%s", %s, %s]} {*}$m}] {, }]\]\}"
close $measured
set generator [list $::env(PYTHON_EXE) $::env(FLOW_DIR)/floorplan.py $::env(FLOORPLAN_LEVEL) \
  $::env(FLOORPLAN_OUT)/measured.json $::env(FLOORPLAN_OUT)]
if {$::env(FLOORPLAN_LEVEL) eq "top"} {
  lappend generator --block-lef $::env(PARTITION_LEF)
}
puts [exec {*}$generator]
source $::env(FLOORPLAN_OUT)/sizes.tcl
