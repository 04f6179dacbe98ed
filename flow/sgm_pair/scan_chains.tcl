# scan chains by location
# Each chain takes a horizontal band of flops with an equal share of them.
# Chains 0 to 3 start at scan_in on the east edge and end at scan_out on the
# west edge, chains 4 to 7 run the other way. A band is walked in an odd
# number of rows, alternately westward and eastward, so that the chain ends
# at the far edge. Rows are lower than a macro, so no step of a chain has to
# cross one.
set block [ord::get_db_block]
set chain_count 8
set row_height [ord::microns_to_dbu 30]

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain may not end on a synchronizer's first stage, whose output must
# reach only its second stage, nor on a flop that drives a port already.
proc scan_end_allowed {inst} {
  set output [[$inst findITerm Q] getNet]
  if {[string match *stage1 [$output getName]]} {
    return 0
  }
  return [expr {[llength [$output getBTerms]] == 0}]
}

# scan flops, clock gates aside
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  lassign [scan_center $inst] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]

# bands, south to north
set first 0
set orders [dict create]
set ports [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set band [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  # rows from south to north, the first and last in the chain's direction
  set south [lindex $band 0 2]
  set north [lindex $band end 2]
  set rows [expr {max(1, ($north - $south) / $row_height)}]
  if {$rows % 2 == 0} {
    incr rows
  }
  set pitch [expr {double($north - $south + 1) / $rows}]
  set westward [expr {$chain < 4}]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set row [expr {int(($y - $south) / $pitch)}]
    set step [expr {($row % 2 == 0) == $westward ? -$x : $x}]
    lappend keyed [list $inst $row $step]
  }
  set order [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}]

  # move a first or last flop that may not end the chain one place inward
  foreach {end inward} [list 0 1 end end-1] {
    if {![scan_end_allowed [lindex $order $end]]} {
      set swap [lindex $order $end]
      lset order $end [lindex $order $inward]
      lset order $inward $swap
    }
  }
  dict set orders $chain $order
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set box [$scan_out getBBox]
  dict set ports $chain [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ends known after reset
source $::env(FLOW_DIR)/scan_known.tcl
set orders [scan_known_ends $orders $ports [scan_known_flops $block] scan_end_allowed]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [dict get $orders $chain]
  set westward [expr {$chain < 4}]

  # stitch
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  foreach inst $order {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The port was tied low in the RTL. Its tie cell and net go, and the
  # port joins the last flop's output.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    set inputs [lsearch -all [lmap pin [$driver getITerms] {$pin isInputSignal}] 1]
    if {[$iterm isOutputSignal] && [llength $inputs] == 0} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $tied
  $scan_out connect $previous

  set position 0
  foreach inst $order {
    puts $report "$chain $position [$inst getName]"
    incr position
  }
  puts "scan chain $chain: [llength $order] flops, [expr {$westward ? "east to west" : "west to east"}]"
}
close $report
