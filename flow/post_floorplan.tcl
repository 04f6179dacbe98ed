source $::env(FLOORPLAN_OUT)/macros.tcl

# scan flops
# The kit's scan flops replace the plain ones before the grid is built,
# since scan_replace fails on a design with a grid. The scan enable goes to
# scan_en now. Until the chains are stitched, each scan input takes its own
# flop's output, so that no input floats and each output carries its load.
scan_replace
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  if {$enable eq "NULL" || $data eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  set output [$inst findITerm Q]
  if {[$data getNet] eq "NULL" && [$output getNet] ne "NULL"} {
    $data connect [$output getNet]
  }
  incr scan_flops
}
puts "scan flops: $scan_flops"
