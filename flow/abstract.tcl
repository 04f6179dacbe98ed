# One corner a session, so that each view keeps its own clock-to-output.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(ABSTRACT_CORNER)
set design $::env(ABSTRACT_DESIGN)
set out $::env(ABSTRACT_OUT)
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $sram/lib/${macro}_$macro_suffix.lib
}
read_db $::env(ABSTRACT_ODB)

# The routed view times the built tree on the extracted wires, the placed
# view an ideal clock on estimated ones.
set ::timing_view 1
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(YERRES_SDC)
} else {
  read_sdc $::env(YERRES_SDC)
  source [file dirname [file normalize [info script]]]/rc.tcl
  estimate_parasitics -placement
}

# timing view
# The source latency is left out, since the top's tree is balanced to the
# registers inside the partition from the view's own clock arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# mean arrival at the partition's registers, for the top's balance
if {[info exists ::env(ABSTRACT_SPEF)]} {
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $means] != 1} {
    error "abstract: no single mean clock arrival ($means)"
  }
  set mean [lindex [dict values $means] 0]
  if {$mean < 1e-3} {
    set mean [expr {$mean * 1e9}]
  }
  set file [open $out/${design}_$corner.latency w]
  puts $file [format %.4f $mean]
  close $file
  puts [format "mean register arrival %.3f ns" $mean]
}

# physical view, every shape as it is
# flow/abstract_lef.py then covers Metal1 to Metal4 and keeps Metal5 and
# TopMetal1 as drawn, so the top can route over the partition's corridor.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $out/${design}_shapes.lef
}
