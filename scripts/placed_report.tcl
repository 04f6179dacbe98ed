# Timing at the slow corner, utilization and a congestion estimate of a
# placed database. Inputs come from the environment: DESIGN_NAME,
# PLACED_ODB, YERRES_SDC, SRAM_MACROS, FASTROUTE_TCL and, at the top,
# PARTITION_VIEWS.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# views, slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
if {[info exists ::env(PARTITION_VIEWS)]} {
  read_liberty $::env(PARTITION_VIEWS)/sgm_pair_slow.lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(YERRES_SDC)
source [file dirname [file normalize [info script]]]/../flow/rc.tcl
estimate_parasitics -placement

# timing
puts "\n== timing, slow corner, placement parasitics"
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format end

# endpoints by startpoint module
# The worst 200 setup endpoints grouped by the first two levels of the
# startpoint's and the endpoint's instance names, to tell RTL paths apart.
puts "\n== worst setup paths by source and destination"
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$slack >= 0} {
    continue
  }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set key "[join [lrange [split $from .] 0 0] .] -> [join [lrange [split $to .] 0 0] .]"
  dict lappend groups $key $slack
}
dict for {key slacks} $groups {
  puts [format "%-60s %5d paths, worst %.3f ns" $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# utilization
puts "\n== utilization"
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      incr buffers
    }
  }
}
puts [format "core %.0f um2, cells %d (%d buffers), cell area %.0f um2, macro area %.0f um2" \
  $core_area $cells $buffers $cell_area $macro_area]
puts [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# congestion
puts "\n== congestion, global route estimate"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file [file rootname $::env(PLACED_ODB)]_congestion.rpt
