set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set top_netlist $env(FLAT_TOP_NETLIST)
set top_parasitics $env(FLAT_TOP_SPEF)
set pair_netlist $env(FLAT_PAIR_NETLIST)
set pair_parasitics $env(FLAT_PAIR_SPEF)
set summary_file $env(FLAT_SUMMARY)
set without_top_parasitics [expr {[info exists env(FLAT_WITHOUT_TOP_SPEF)] && $env(FLAT_WITHOUT_TOP_SPEF) eq "1"}]
set unannotated_limit [expr {[info exists env(FLAT_UNANNOTATED_LIMIT)] ? $env(FLAT_UNANNOTATED_LIMIT) : 10}]
set arrival_limit 0.15
set partitions {u_pair0 u_pair1 u_pair2 u_pair3}
set root [file dirname [file dirname [file normalize [info script]]]]

set summary [list "flat timing of yerres_sgm, mode $mode, corner $corner"]
set failures {}

proc fail {reason} {
  lappend ::failures $reason
}

proc finish {} {
  set status [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  foreach reason $::failures {
    lappend ::summary "  fail: $reason"
  }
  lappend ::summary "result $::mode $::corner: $status"
  set channel [open $::summary_file w]
  puts $channel [join $::summary \n]
  close $channel
  puts [join $::summary \n]
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# inputs
set library_root $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries [list $library_root/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach size {256x64 512x32 512x16} {
  lappend libraries $library_root/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$macro_corner.lib
}
set constraints $root/constraints/yerres_sgm_$mode.sdc
set inputs [list {*}$libraries $top_netlist $pair_netlist $pair_parasitics $constraints]
if {$without_top_parasitics} {
  lappend summary "  top parasitics: none, development run only (top wires, clock and input drivers ideal)"
  fail "run without the top SPEF"
} else {
  lappend inputs $top_parasitics
}
set missing_inputs 0
foreach path $inputs {
  if {![file isfile $path] || ![file readable $path]} {
    fail "missing or unreadable input $path"
    incr missing_inputs
  }
}
if {$missing_inputs} {
  finish
}
lappend summary "  top netlist: $top_netlist"
lappend summary "  partition netlist: $pair_netlist"
if {!$without_top_parasitics} {
  lappend summary "  top parasitics: $top_parasitics"
}
lappend summary "  partition parasitics: $pair_parasitics"

# libraries and netlists
# The partition netlist is read last, so its module is the definition that
# every u_pair instance links to, even where the top netlist carries a stub.
sta::redirect_string_begin
set code [catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $top_netlist
  read_verilog $pair_netlist
  link_design yerres_sgm
} message]
set log [sta::redirect_string_end]
if {$code} {
  fail "reading the netlists: $message"
  finish
}
foreach line [split $log \n] {
  if {[regexp {Warning 20[01]: .*(instance .*)$} $line -> text]} {
    fail "ports of the top and sgm_pair do not match: $text"
  }
}

# partition instances
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {![llength $instance] || [get_property $instance ref_name] ne "sgm_pair" || [$instance is_leaf]} {
    fail "$partition is not a linked sgm_pair instance"
    finish
  }
  set open {}
  foreach pin [get_pins $partition/*] {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      lappend open [string range [get_full_name $pin] [string length $partition/] end]
    }
  }
  set open [lsort -dictionary $open]
  if {[llength $open]} {
    lappend summary "  unconnected pins of $partition: [join $open]"
  }
  foreach name $open {
    if {!($partition eq "u_pair0" && [string match cmd_out_* $name])} {
      fail "$partition/$name is unconnected, ports of the top and sgm_pair do not match"
    }
  }
}

# parasitics
# The top's SPEF is read first. Read after the partitions', it leaves the
# nets that cross a partition's edge with no wire at all, where read first
# its wire joins the partition's. A partition's SPEF names antenna diodes
# that its final netlist leaves out, so those are counted and not a fault.
set spef_files {}
if {!$without_top_parasitics} {
  lappend spef_files {} $top_parasitics
}
foreach partition $partitions {
  lappend spef_files $partition $pair_parasitics
}
foreach {scope path} $spef_files {
  sta::redirect_string_begin
  if {$scope eq ""} {
    set code [catch { read_spef $path } message]
  } else {
    set code [catch { read_spef -path $scope $path } message]
  }
  set log [sta::redirect_string_end]
  if {$code} {
    fail "reading $path: $message"
    finish
  }
  set missing [regexp -all -line {^Warning 16[0-9]+: .* not found\.?$} $log]
  set diodes [regexp -all -line {^Warning 16[0-9]+: .*ANTENNA_[0-9]+(:A)? not found\.?$} $log]
  if {$missing} {
    set label [expr {$scope eq "" ? "top" : $scope}]
    lappend summary "  $label SPEF: $missing names not in the netlist ($diodes of them antenna diodes)"
    if {$missing - $diodes > $unannotated_limit} {
      fail "$label SPEF names [expr {$missing - $diodes}] nets or pins that the netlist lacks"
    }
  }
}

# Drivers without a load, such as the tree's dummy clkload cells, need no
# parasitics. A net that crosses a partition's edge keeps loads on the far
# side unannotated when the top's SPEF is missing. Those are counted as
# crossing, and against the limit only when the top's SPEF was read.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
set channel [open [file rootname $summary_file].annotation.txt w]
puts $channel $log
close $channel

proc scope_of {name} {
  set scope top
  regexp {^(u_pair[0-3])/} $name -> scope
  return $scope
}

set counts {}
foreach scope [list top {*}$partitions] {
  dict set counts $scope {unannotated 0 partial 0 crossing 0 dangling 0}
}
set kind ""
set driver ""
set crossing 1
set drivers {}
foreach line [split $log \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set kind unannotated
  } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
    set kind partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$driver ne ""} {
      lappend drivers [list $driver partial $crossing]
    }
    set driver ""
    if {$kind eq "unannotated"} {
      lappend drivers [list $name unannotated 0]
    } else {
      set driver $name
      set crossing 1
    }
  } elseif {$driver ne "" && [regexp {^  (\S+)$} $line -> load]} {
    if {[scope_of $load] eq [scope_of $driver]} {
      set crossing 0
    }
  }
}
if {$driver ne ""} {
  lappend drivers [list $driver partial $crossing]
}
foreach entry $drivers {
  lassign $entry name class crossing
  set scope [scope_of $name]
  if {$class eq "partial" && $crossing} {
    set class crossing
  }
  if {$class eq "unannotated"} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set net [$pin net]
      if {$net eq "NULL" || $net eq "" || [llength [get_pins -of_objects $net]] < 2} {
        set class dangling
      }
    }
  }
  dict set counts $scope $class [expr {[dict get $counts $scope $class] + 1}]
}
lappend summary ""
lappend summary [format "  %-24s %11s %8s %8s %8s" "net drivers" unannotated partly crossing dangling]
dict for {scope count} $counts {
  lappend summary [format "  %-24s %11d %8d %8d %8d" $scope {*}[dict values $count]]
  if {$scope eq "top" && $without_top_parasitics} {
    continue
  }
  set missing [expr {[dict get $count unannotated] + [dict get $count partial]}]
  if {!$without_top_parasitics} {
    incr missing [dict get $count crossing]
  }
  if {$missing > $unannotated_limit} {
    fail "$scope has $missing nets unannotated or partly annotated, more than $unannotated_limit"
  }
}

# constraints
# The SDC is sourced inside a lambda, so its variables stay its own. Without
# the top SPEF the top has no clock tree yet, so the inputs are left
# undriven, as for a timing view. The top's clock then arrives ideally, each
# partition's arrival is its own tree's, and port budgets count from the edge.
set ::sdc_mode $mode
if {$without_top_parasitics} {
  set ::timing_view 1
} else {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set code [catch { apply {{path} { source $path }} $constraints } message]
set log [sta::redirect_string_end]
if {$code} {
  fail "reading $constraints: $message"
  finish
}
foreach line [split $log \n] {
  if {[regexp {^Warning} $line]} {
    lappend summary "  sdc: $line"
  }
}
set_propagated_clock [all_clocks]

# whole design
set rows {}
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set total_setup [total_negative_slack -max]
set total_hold [total_negative_slack -min]
lappend rows [list "worst slack" [format %.3f $worst_setup] [format %.3f $worst_hold]]
lappend rows [list "total negative slack" [format %.3f $total_setup] [format %.3f $total_hold]]

# sections of paths
# Each section must hold paths in both checks; an empty one means the
# netlists or constraints no longer meet as intended.
proc section_slack {label check arguments} {
  set ends [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$arguments]
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    fail "no $check path in section $label"
    return "none"
  }
  return [format %.3f $slack]
}

proc section {label arguments} {
  lappend ::rows [list $label [section_slack $label max $arguments] [section_slack $label min $arguments]]
}

foreach partition $partitions {
  set number [string index $partition end]
  set ports [get_ports [list pix${number}_data[*] pix${number}_valid pix${number}_sof pix${number}_sol]]
  section "pix$number -> $partition" [list -from $ports -through [get_pins $partition/pix_*]]
}

# chain hops
# Eastward: result chain and scan chains 4 to 7. Westward: command chain and
# scan chains 0 to 3. A receiving pin is driven only from its neighbour, so
# the hop is named by the receiving pins alone.
proc pins_of {partition names} {
  set found {}
  foreach name $names {
    lappend found {*}[get_pins -quiet $partition/$name]
  }
  return $found
}
set east_out {res_out_valid res_out_data[*] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set east_in {res_in_valid res_in_data[*] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set west_in {cmd_in_valid cmd_in_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  section "$west -> $east" [list -through [pins_of $east $east_in]]
  section "$east -> $west" [list -through [pins_of $west $west_in]]
}
set last [lindex $partitions end]
section "$last -> top" [list -through [pins_of $last $east_out]]
section "top -> $last" [list -through [pins_of $last $west_in]]

lappend summary ""
lappend summary [format "  %-24s %10s %10s" "slack (ns)" setup hold]
foreach row $rows {
  lassign $row label setup hold
  lappend summary [format "  %-24s %10s %10s" $label $setup $hold]
}
foreach row [lrange $rows 2 end] {
  lassign $row label setup hold
  if {($setup ne "none" && $setup < 0) || ($hold ne "none" && $hold < 0)} {
    fail "negative slack in $label"
  }
}
if {$worst_setup < 0 || $worst_hold < 0} {
  fail "negative slack in the design"
}

# clock arrivals
# Each register counts with its active edge, midway between early and late,
# as the port budgets count it. Macros and clock gates are left out.
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set latencies [::clock_arrival::latencies $macros]
set groups {}
if {[dict exists $latencies clk]} {
  dict for {pin corners} [dict get $latencies clk] {
    dict lappend groups [scope_of [sta::get_full_name $pin]] [expr {[lindex $corners 1] * 1e9}]
  }
}
lappend summary ""
lappend summary [format "  %-24s %8s %8s %8s %8s %10s" "clk arrival (ns)" registers mean min max "mean - top"]
set top_mean ""
foreach scope [list top {*}$partitions] {
  if {![dict exists $groups $scope]} {
    lappend summary [format "  %-24s %8s" $scope none]
    fail "no clk register found in $scope"
    continue
  }
  set values [dict get $groups $scope]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set difference ""
  if {$scope eq "top"} {
    set top_mean $mean
  } elseif {$top_mean ne ""} {
    set difference [format %.3f [expr {$mean - $top_mean}]]
    if {abs($difference) > $arrival_limit} {
      fail "mean clock arrival of $scope is $difference ns from the top's, more than $arrival_limit"
    }
  }
  lappend summary [format "  %-24s %8d %8.3f %8.3f %8.3f %10s" $scope [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $difference]
}

lappend summary ""
finish
