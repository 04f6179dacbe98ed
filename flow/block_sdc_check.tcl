# read as the chip reads it, with the netlist, the views and one corner's
# parasitics alone
set corner $::env(CHECK_CORNER)
source [file dirname [file normalize [info script]]]/block_libraries.tcl
read_verilog $::env(CHECK_NETLIST)
link_design yerres_sgm
read_spef $::env(CHECK_SPEF)

sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
set said [string trim [sta::redirect_string_end]]
if {$failed || $said ne ""} {
  error "block_sdc_check: $::env(CHECK_SDC) does not read cleanly:\n$said $message"
}

# every constraint but the port delays as the flow held it
proc held {path} {
  set file [open $path]
  set kept {}
  foreach line [split [string map [list \\\n " "] [read $file]] \n] {
    if {![regexp {^(#|set_input_delay |set_output_delay |$)} $line]} {
      lappend kept $line
    }
  }
  close $file
  return $kept
}
set written [file rootname $::env(CHECK_WRITTEN)].read.sdc
write_sdc -no_timestamp -digits 4 $written
set flow_held [held $::env(CHECK_WRITTEN)]
set here_held [held $written]
foreach line $flow_held {
  if {$line ni $here_held} {
    lappend unmatched "only in the flow: $line"
  }
}
foreach line $here_held {
  if {$line ni $flow_held} {
    lappend unmatched "only here: $line"
  }
}
if {[info exists unmatched]} {
  error "block_sdc_check: $::env(CHECK_SDC) holds other constraints than the flow:\n[join [lrange $unmatched 0 19] \n]"
}

# The figures were written with four decimals, so 0.5 ps is allowed at a
# pin, and in a total 0.1 ps more for each endpoint that fails.
proc differs {flow here {allowed 5e-4}} {
  if {$flow eq $here} {
    return 0
  }
  if {[string match -nocase *inf* "$flow $here"] || ![string is double -strict $flow] || ![string is double -strict $here]} {
    return 1
  }
  return [expr {abs($flow - $here) > $allowed}]
}

set file [open $::env(CHECK_SLACK)]
set count 0
set failing {max 0 min 0}
set misses {}
while {[gets $file line] >= 0} {
  set fields [lassign $line kind]
  if {$kind eq "worst"} {
    lassign $fields mode corner flow_worst(max) flow_worst(min) flow_total(max) flow_total(min)
    continue
  }
  lassign $fields name flow(max) flow(min)
  set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
  if {$object eq ""} {
    lappend misses "$kind $name is not in the netlist"
    continue
  }
  foreach side {max min} {
    set here($side) [get_property $object slack_$side]
    if {[string is double -strict $flow($side)] && $flow($side) < 0} {
      dict incr failing $side
    }
  }
  if {[differs $flow(max) $here(max)] || [differs $flow(min) $here(min)]} {
    lappend misses "$name slack $flow(max) and $flow(min) in the flow, $here(max) and $here(min) here"
  }
  incr count
}
close $file
foreach side {max min} name {setup hold} {
  set worst($side) [sta::worst_slack -$side]
  set total($side) [sta::total_negative_slack -$side]
  if {[differs $flow_worst($side) $worst($side)]} {
    lappend misses "worst $name slack $flow_worst($side) in the flow, $worst($side) here"
  }
  if {[differs $flow_total($side) $total($side) [expr {5e-4 + 1e-4 * [dict get $failing $side]}]]} {
    lappend misses "total negative $name slack $flow_total($side) in the flow, $total($side) here"
  }
}
if {[llength $misses]} {
  error "block_sdc_check: $::env(CHECK_SDC) times differently in [llength $misses] places:\n[join [lrange $misses 0 19] \n]"
}
puts [format "block_sdc_check: %s %s reads cleanly, holds the flow's %d constraints, and times %d ports and pins alike; worst setup %.4f ns, hold %.4f ns" \
  $mode $corner [llength $flow_held] $count $worst(max) $worst(min)]
