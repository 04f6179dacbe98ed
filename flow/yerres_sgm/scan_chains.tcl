# scan chains of the top's own flops by location
# The partitions carry chains 0 to 3 on their own. Chains 4 to 6 take the
# clk flops in equal shares and chain 7 the pclk flops, so no chain mixes
# clocks and none needs a lockup latch. Every chain starts and ends at its
# ports on the east edge. Its flops form a sector seen from those ports: the
# chain runs out through one half of the sector and back through the other,
# in arcs of 30 um, alternately clockwise and anticlockwise.
set block [ord::get_db_block]
set ring_width [ord::microns_to_dbu 30]

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm $direction]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The clock port behind a flop, through clock gates and buffers.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set clock [$driver findITerm CLK]
    if {$clock eq "NULL"} {
      set inputs [scan_signal_pins $driver isInputSignal]
      if {[llength $inputs] != 1} {
        break
      }
      set clock [lindex $inputs 0]
    }
    set net [$clock getNet]
  }
  return ""
}

proc scan_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# loads of a net other than scan inputs, through buffers and inverters
proc scan_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$iterm getInst]
    if {$depth > 0 && [scan_is_buffer $inst]} {
      set output [lindex [scan_signal_pins $inst isOutputSignal] 0]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet] [expr {$depth - 1}]]
      }
      continue
    }
    lappend loads $iterm
  }
  foreach bterm [$net getBTerms] {
    lappend loads port
  }
  return $loads
}

# whether a net reaches a synchronizer's first stage through logic
proc scan_feeds_first_stage {net depth} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "D" && [string match *stage1* [$inst getName]]} {
        return 1
      }
      continue
    }
    if {$depth > 0} {
      foreach output [scan_signal_pins $inst isOutputSignal] {
        if {[$output getNet] ne "NULL" && [scan_feeds_first_stage [$output getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# A chain may not end on a flop that drives a port already, nor on any
# stage of a synchronizer but its last. Stages that reset to 1 lose their
# names in synthesis, so a flop whose only load is another flop's data
# input counts as a first stage too. A stage that reaches a later
# synchronizer's first stage through logic, as the core reset's view does
# its two-flop synchronizer through the test bypass, is an inner stage of
# one crossing.
proc scan_end_allowed {inst} {
  set output [[$inst findITerm Q] getNet]
  if {[string match *stage1 [$output getName]]} {
    return 0
  }
  if {[scan_feeds_first_stage $output 3]} {
    return 0
  }
  set loads [scan_loads $output 2]
  if {"port" in $loads} {
    return 0
  }
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# one half of a sector in arcs, the last arc ending at the higher angle
proc scan_arcs {points outward ring_width} {
  set rings [dict create]
  foreach point $points {
    lassign $point inst angle radius
    dict lappend rings [expr {int($radius / $ring_width)}] $point
  }
  set indices [lsort -integer [dict keys $rings]]
  if {!$outward} {
    set indices [lreverse $indices]
  }
  set count [llength $indices]
  set order {}
  for {set position 0} {$position < $count} {incr position} {
    set ring [lsort -real -index 1 [dict get $rings [lindex $indices $position]]]
    set rising [expr {$outward ? ($count - 1 - $position) % 2 == 0 : $position % 2 == 0}]
    if {!$rising} {
      set ring [lreverse $ring]
    }
    lappend order {*}[lmap point $ring {lindex $point 0}]
  }
  return $order
}

# flops, clock gates aside, by clock
set groups [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  set clock [scan_clock_port $inst]
  if {![dict exists $groups $clock]} {
    utl::error FLW 2 "scan flop [$inst getName] has clock '$clock', neither clk nor pclk"
  }
  lassign [scan_center $inst] x y
  dict lappend groups $clock [list $inst $x $y]
}

source $::env(FLOW_DIR)/scan_known.tcl
set known [scan_known_flops $block]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {clock chains} {clk {4 5 6} pclk {7}} {
  set flops [dict get $groups $clock]
  set flop_count [llength $flops]

  # angles about the chains' ports, zero toward the flops' center
  set origin_x 0
  set origin_y 0
  foreach chain $chains {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      lassign [scan_port_center [$block findBTerm $port]] x y
      set origin_x [expr {$origin_x + $x / (2.0 * [llength $chains])}]
      set origin_y [expr {$origin_y + $y / (2.0 * [llength $chains])}]
    }
  }
  set center_x 0.0
  set center_y 0.0
  foreach flop $flops {
    set center_x [expr {$center_x + [lindex $flop 1] - $origin_x}]
    set center_y [expr {$center_y + [lindex $flop 2] - $origin_y}]
  }
  set heading [expr {atan2($center_y, $center_x)}]
  set points {}
  foreach flop $flops {
    lassign $flop inst x y
    set dx [expr {$x - $origin_x}]
    set dy [expr {$y - $origin_y}]
    set angle [expr {atan2($dy, $dx) - $heading}]
    set angle [expr {atan2(sin($angle), cos($angle))}]
    lappend points [list $inst $angle [expr {hypot($dx, $dy)}]]
  }
  set points [lsort -real -index 1 $points]

  set first 0
  set orders [dict create]
  set ports [dict create]
  foreach chain $chains {
    set index [lsearch -exact $chains $chain]
    set length [expr {$flop_count / [llength $chains] + ($index < $flop_count % [llength $chains])}]
    set sector [lrange $points $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {$length / 2}]
    set order [concat \
      [scan_arcs [lrange $sector 0 [expr {$half - 1}]] 1 $ring_width] \
      [scan_arcs [lrange $sector $half end] 0 $ring_width]]

    # an end that may not stay swaps with the nearest flop inside that may
    foreach {end step} {0 1 end -1} {
      set position [expr {$end eq "end" ? $length - 1 : 0}]
      for {set other $position} {$other >= 0 && $other < $length} {incr other $step} {
        if {[scan_end_allowed [lindex $order $other]]} {
          break
        }
      }
      if {$other < 0 || $other >= $length} {
        utl::error FLW 3 "scan chain $chain has no flop that may end it"
      }
      set swap [lindex $order $position]
      lset order $position [lindex $order $other]
      lset order $other $swap
    }

    dict set orders $chain $order
    dict set ports $chain [scan_port_center [$block findBTerm "scan_out\[$chain\]"]]
  }

  # ends known after reset
  set orders [scan_known_ends $orders $ports $known scan_end_allowed]
  foreach chain $chains {
    set order [dict get $orders $chain]
    set length [llength $order]

    # port buffers
    # The ports were buffered before the chains existed, so these two get
    # their buffers here, at the port, for detailed placement to legalize.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set ends {}
    foreach {port name} [list $scan_in scan_input_buffer_$chain $scan_out scan_output_buffer_$chain] {
      set buffer [odb::dbInst_create $block $buffer_master $name]
      lassign [scan_port_center $port] x y
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
      set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend ends $buffer
    }
    lassign $ends input_buffer output_buffer
    [$input_buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block scan_input_$chain]
    [$input_buffer findITerm X] connect $previous

    # stitch
    foreach inst $order {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # The port was tied low in the RTL. Its tie cell goes, and the port
    # takes the buffered output of the last flop.
    set tied [$scan_out getNet]
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [scan_signal_pins $driver isInputSignal]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    [$output_buffer findITerm A] connect $previous
    [$output_buffer findITerm X] connect $tied

    # order and hop lengths
    lassign [scan_port_center $scan_in] last_x last_y
    set wire 0
    set longest 0
    set position 0
    foreach inst [concat $order [list $output_buffer]] {
      lassign [scan_center $inst] x y
      set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
      set wire [expr {$wire + $hop}]
      set longest [expr {max($longest, $hop)}]
      lassign [list $x $y] last_x last_y
      if {$inst ne $output_buffer} {
        puts $report "$chain $position [$inst getName]"
        incr position
      }
    }
    puts [format "scan chain %d: %d %s flops, %.0f um of hops, longest %.0f um" $chain $length $clock \
      [ord::dbu_to_microns $wire] [ord::dbu_to_microns $longest]]
  }
}
close $report
