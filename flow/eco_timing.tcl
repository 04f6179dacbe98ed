# timing ECO on the routed database
# The repairs before routing time wires from a global route. Detailed
# routing lengthens some of them (a net that goes round the macro stack
# can carry 350 fF) and moves the clock arrivals that hold was repaired
# against. Here the routed wires' extracted parasitics are read, slew,
# capacitance, setup and hold are repaired on them, the touched nets are
# routed again. The nets it changes are estimates until routed, so the
# margins are wider than the sign-off's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
set ::clock_tree_built 1
unset -nocomplain ::sdc_mode
source $::env(YERRES_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# plain fill goes, decap stays: remove_fillers would take both
source $::env(FASTROUTE_TCL)
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# Every routed net reads its extracted parasitics; nets that the repair
# changes are routed again globally and estimated from that route, since
# a placement estimate misses the turns round the macros (a fanout buffer
# sized on one drove 426 fF once routed).
source $::env(LAYER_PARASITICS_FILE)
# A second pass on a database that an ECO changed estimates the nets it
# changes by placement: the stored global routes no longer reach every
# pin of the cells the first pass moved (RSZ-0074).
if {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) eq "placement"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT)_$corner.spef
}
proc eco_report {when} {
  puts [format "eco: %s setup %.3f ns, hold %.3f ns, slew %d, capacitance %d" $when \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report before

source $::env(FLOW_DIR)/eco_route.tcl

# clock pins on slow routed wires
# A tree net that reaches a register round the macro stack can leave its
# clock pin a slow edge. Each such pin gets a buffer of the driver's kind
# beside it, fed from the same net, like the driver's other loads, which
# are tree buffers; found here, before the repairs, and drawn after them.
# The spine's nets at the top are left to the clock balance.
# 0.16 ns at the slow corner stays under sign-off's 0.15 ns at typical.
set clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.16}]
set slow_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(buf_|antenna)} [$master getName]] || [string match clkload* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew} {
      lappend slow_sinks [list $iterm $slew]
    }
  }
}
puts "eco: [llength $slow_sinks] clock pins above $clock_slew ns of slew"

set before [eco_snapshot]

repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report after

set serial 0
foreach sink $slow_sinks {
  lassign $sink iterm slew
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    puts "eco: clock pin [[$iterm getInst] getName] has no tree buffer driving it; left"
    continue
  }
  set name clkbuf_sink_$serial
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set sink_net [odb::dbNet_create $block clknet_sink_$serial]
  $sink_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $sink_net
  $iterm connect $sink_net
  set box [[$iterm getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "eco: %s (%.3f ns) gets %s" [[$iterm getInst] getName] $slew $name]
  incr serial
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
if {$changed == 0} {
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  puts "eco: nothing to change, the routed database stands"
  exit
}
eco_place_and_route $before $::env(ECO_OUTPUT)
