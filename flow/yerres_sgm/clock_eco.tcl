# clock balance on the routed database
# The trims and the chain were counted on a trial global route, whose
# estimates made each trunk hop about twice as slow as its routed wire.
# Here the routed wires' extracted parasitics are read, each partition's
# mean arrival (its pin plus its view's latency) is set against the top's
# mean, and trims and chain are counted again, at both corners, before
# the timing ECO repairs the data paths against the new arrivals.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
set ::clock_tree_built 1
unset -nocomplain ::sdc_mode
source $::env(YERRES_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/yerres_sgm/clock_edits.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set block [ord::get_db_block]

# the pixel nets, held since the tree, go to the timing ECO
source $::env(FLOW_DIR)/yerres_sgm/held_nets.tcl
hold_nets 0

source $::env(FASTROUTE_TCL)
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
read_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef

lassign [::clock_arrival::measure clk] clock pins top_means
set corners [dict keys $top_means]
set latency {}
foreach corner $corners {
  set file [open [file join [file dirname $::env(PARTITION_LEF)] sgm_pair_$corner.latency]]
  dict set latency $corner [string trim [read $file]]
  close $file
}

# trims and chain as built, and the delay of one of each, measured on them
set trims {}
foreach index {0 1 2 3} {
  set count 0
  while {[$block findInst clk_spine_trim_${index}_$count] ne "NULL"} {
    incr count
  }
  dict set trims $index $count
}
set chain 0
while {[$block findInst clk_top_delay_$chain] ne "NULL"} {
  incr chain
}
set longest [lindex [lsort -stride 2 -index 1 -integer -decreasing $trims] 0]
if {[dict get $trims $longest] == 0 || $chain == 0} {
  error "clock_eco: no trims or no chain to measure (trims $trims, chain $chain)"
}
set trim_step {}
set chain_step {}
foreach corner $corners {
  dict set trim_step $corner [expr {([balance_arrival clk_spine_leaf_$longest/A $corner]
    - [balance_arrival clk_spine_trim_${longest}_0/A $corner]) / [dict get $trims $longest]}]
  dict set chain_step $corner [expr {([balance_arrival clk_top_root/A $corner]
    - [balance_arrival clk_top_delay_0/A $corner]) / $chain}]
}

# each partition's mean less the top's
set errors {}
foreach index {0 1 2 3} {
  foreach corner $corners {
    dict lappend errors $index [expr {[balance_arrival u_pair$index/clk $corner] + [dict get $latency $corner]
      - [balance_ns [dict get $top_means $corner]]}]
  }
}
proc clock_eco_report {label corners errors} {
  set parts {}
  dict for {index values} $errors {
    lappend parts "u_pair$index [join [lmap v $values {format %+.3f $v}] /]"
  }
  puts "clock_eco: $label, partition less top ([join $corners /]) ns: [join $parts {, }]"
}
clock_eco_report "routed, trims [dict values $trims], chain $chain" $corners $errors
puts "clock_eco: one trim [join [lmap c $corners {format %.3f [dict get $trim_step $c]}] /] ns,\
  one chain buffer [join [lmap c $corners {format %.3f [dict get $chain_step $c]}] /] ns"
# Both are the same cell: the small difference between the two measures
# is wire, not a second ratio between the corners to play off, so both
# take their mean (a search that kept them apart asked for 86 chain
# buffers and 94 trims a partition for 0.04 ns on paper).
foreach corner $corners {
  set mean [expr {([dict get $trim_step $corner] + [dict get $chain_step $corner]) / 2}]
  dict set trim_step $corner $mean
  dict set chain_step $corner $mean
}

# The chain moves every partition against the top, a trim one partition:
# for each chain length every partition takes the trim count with the
# smaller worst error over the corners. A trim and a chain buffer are alike,
# so adding one of each everywhere changes nothing: of the chain lengths
# within 0.01 ns of the smallest worst error, the one with fewest buffers
# added or removed stands, since each edit's delay is an estimate until
# routed (437 new buffers once ended 0.38 ns from their estimate).
set options {}
for {set change [expr {-$chain}]} {$change <= 100} {incr change} {
  set worst 0.0
  set counts {}
  set buffers [expr {abs($change)}]
  foreach index {0 1 2 3} {
    set now [dict get $trims $index]
    set pick 0
    set pick_error inf
    for {set trim_change [expr {-$now}]} {$trim_change <= 100} {incr trim_change} {
      set error 0.0
      foreach corner $corners value [dict get $errors $index] {
        set error [expr {max($error, abs($value + $trim_change * [dict get $trim_step $corner]
          - $change * [dict get $chain_step $corner]))}]
      }
      if {$error < $pick_error - 1e-6} {
        set pick $trim_change
        set pick_error $error
      }
    }
    dict set counts $index $pick
    set worst [expr {max($worst, $pick_error)}]
    incr buffers [expr {abs($pick)}]
  }
  lappend options [list $worst $buffers $change $counts]
}
set best_error [tcl::mathfunc::min {*}[lmap option $options {lindex $option 0}]]
set best_buffers inf
foreach option $options {
  lassign $option worst buffers change counts
  if {$worst <= $best_error + 0.01 && $buffers < $best_buffers} {
    set best_buffers $buffers
    set best_change $change
    set best_counts $counts
    set chosen_error $worst
  }
}
set best_error $chosen_error
puts "clock_eco: chain [format %+d $best_change], trims [dict values $best_counts], expected worst error [format %.3f $best_error] ns"

# edits
set before [eco_snapshot]
set lost_pin {}
dict for {index change} $best_counts {
  for {set k 0} {$k < abs($change)} {incr k} {
    if {$change > 0} {
      balance_trim_add $index [dict get $trims $index]
      dict incr trims $index
    } else {
      dict incr trims $index -1
      set count [dict get $trims $index]
      set feed [[[$block findInst clk_spine_trim_${index}_$count] findITerm A] getNet]
      balance_trim_remove $index $count
      lappend lost_pin $feed
    }
  }
}
for {set k 0} {$k < abs($best_change)} {incr k} {
  if {$best_change > 0} {
    balance_add $chain
    incr chain
  } else {
    incr chain -1
    set feed [[[$block findInst clk_top_delay_$chain] findITerm A] getNet]
    balance_remove $chain
    lappend lost_pin $feed
  }
}

# hold padding on the scan outputs
# The repair after the tree padded the partitions' scan paths against the
# trial route's clock, with up to 2.6 ns of delay cells, which left
# scan_out[3] 1.33 ns short of setup once routed. Walking back from each
# port, the padding is taken out here, and the timing ECO pads the paths
# again against the routed clock.
set unpadded 0
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set stage [$driver getInst]
    set master [[$stage getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      break
    }
    set input [[$stage findITerm A] getNet]
    if {[string match hold* [$stage getName]] && [string match sg13g2_dlygate* $master]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $input
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
      lappend lost_pin $input
      incr unpadded
    }
    set net $input
  }
}
puts "clock_eco: $unpadded hold delay cells taken off the partitions' scan outputs"

if {[dict size $before] == [llength [$block getInsts]] && $best_change == 0
    && [lsearch -not -exact [dict values $best_counts] 0] < 0} {
  puts "clock_eco: nothing to change, the routed database stands"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  exit
}
set lost_pin [lsort -unique $lost_pin]
eco_place_and_route $before $::env(ECO_OUTPUT) $lost_pin
puts "clock_eco: trims [dict values $trims], chain $chain"
