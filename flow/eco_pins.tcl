# last slew and capacitance misses on the routed database
# After the timing ECO's reroute, a few pins can still be over their
# limits on the extracted wires: a macro pin whose driver ended up far from
# it, a macro output that drives a long wire, a port's buffer. Each case
# gets the smallest change, on the pins the checks name:
#   output pin over its capacitance or slew limit: a buffer beside it
#     takes the loads, or, where the driver is a buffer of the kit, a
#     stronger one; its loads then need nothing more;
#   input pin over its slew limit: a buffer beside it, fed from the same
#     net (moving the driver instead left its own driver on the long
#     wire); a clock pin is left to the tree, since a buffer there moves
#     its arrival;
#   a path that misses setup: a buffer after its slowest edge;
#   an endpoint that misses hold: a delay cell ahead of it, the smallest
#     that leaves the endpoint 0.05 ns of slack;
#   a net whose extracted wires fall in parts: its paths stored again
#     from the driver.
# The changed nets are routed again as in the timing ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
set ::clock_tree_built 1
unset -nocomplain ::sdc_mode
source $::env(YERRES_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_route.tcl
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FASTROUTE_TCL)
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT)_$corner.spef
}

# pins the checks name
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
set kind ""
set misses {}
foreach line [split $report \n] {
  if {[regexp {^max slew} $line]} {
    set kind slew
  } elseif {[regexp {^max capacitance} $line]} {
    set kind capacitance
  } elseif {[regexp {^max fanout} $line]} {
    set kind ""
  } elseif {$kind ne "" && [regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
    lappend misses [list $kind $pin]
  }
}

# sram outputs with margin
# The stage's own reroute moves neighbouring wires after this check, and
# sign-off once read 64.5 fF on an SRAM output left just under the macros'
# 64. Outputs over 60 fF at any corner count as misses here. The timer
# applies instance pins' limits from the Liberty alone, so the margin is
# read from each output's net.
set cap_margin 60e-15
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set worst 0
  foreach scene [sta::scenes] {
    set worst [expr {max($worst, [$net capacitance $scene max])}]
  }
  if {$worst > $cap_margin} {
    puts [format "eco_pins: %s drives %.1f fF, over the %.0f fF margin" [get_full_name $pin] [expr {$worst * 1e15}] \
      [expr {$cap_margin * 1e15}]]
    lappend misses [list capacitance [get_full_name $pin]]
  }
}

# pins near their limits
# The stage's own reroute took an SRAM address from under its 0.38 ns at
# fast to 0.385, and the violators' report above leaves out a miss of
# under 1 fF: sign-off read a buffer's output at 301 fF against its 300
# that the report had passed (pair-route-12). A pin within 5% of its slew
# or capacitance limit, or over it, counts as a miss here, read from the
# full report in picoseconds and femtofarads for its digits.
proc eco_pins_near {kind check units} {
  upvar misses misses
  set_cmd_units {*}$units
  sta::redirect_string_begin
  report_check_types $check -max_count 2000
  set report [sta::redirect_string_end]
  set_cmd_units -time ns -capacitance pF
  set near 0
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit value slack]
        && $slack < 0.05 * $limit && [lsearch -exact $misses [list $kind $pin]] < 0} {
      puts [format "eco_pins: %s %s %.1f, within 5%% of its limit of %.1f" $pin $kind $value $limit]
      lappend misses [list $kind $pin]
      incr near
    }
  }
  if {$near == 0 && ![regexp {Limit\s+\S+\s+Slack} $report]} {
    error "eco_pins: no $kind table in the report"
  }
}
eco_pins_near slew -max_slew {-time ps}
eco_pins_near capacitance -max_capacitance {-capacitance fF}
puts "eco_pins: [llength $misses] pins over their limits"

proc eco_pins_iterm {name} {
  set cut [string last / $name]
  if {$cut < 0} {
    return NULL
  }
  # the report drops the escapes that the database's names keep
  set inst_name [string range $name 0 [expr {$cut - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

proc eco_pins_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the next number free for this ECO's cells and nets, after earlier rounds'
proc eco_pins_free {serial} {
  set block [ord::get_db_block]
  while {[$block findInst eco_pin_buffer_$serial] ne "NULL" || [$block findInst eco_hold_delay_$serial] ne "NULL"
         || [$block findNet eco_pin_net_$serial] ne "NULL" || [$block findNet eco_hold_net_$serial] ne "NULL"} {
    incr serial
  }
  return $serial
}

proc eco_pins_place_at {inst iterm} {
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# setup and hold misses
# On each path that misses setup, the output with the slowest edge over
# 0.6 ns (a gate left driving a long wire) gets a buffer beside it that
# takes its loads; each endpoint that misses hold gets a delay cell
# beside it. Both are found before any change, while the timing is whole.
set edge_limit 0.6
set setup_drivers {}
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000 -slack_max 0.0] {
  set worst ""
  set worst_slew $edge_limit
  foreach pin [[$path_end path] pins] {
    if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst $iterm
      set worst_slew $slew
    }
  }
  if {$worst ne "" && ![dict exists $setup_drivers [[$worst getNet] getName]]} {
    dict set setup_drivers [[$worst getNet] getName] [list $worst [format "setup %.3f ns at %s: %s (%.3f ns edge)" \
      [expr {[$path_end slack] * 1e9}] [get_full_name [$path_end pin]] [[$worst getInst] getName] $worst_slew]]
  }
}
set hold_ends {}
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 1000 -slack_max 0.0] {
  set pin [$path_end pin]
  if {![$pin is_top_level_port]} {
    lappend hold_ends [list [sta::sta_to_db_pin $pin] $pin [format "hold %.3f ns at %s" [expr {[$path_end slack] * 1e9}] [get_full_name $pin]]]
  }
}

# nets read open
# The extraction can read a net in two parts, with some loads cut off
# from the driver, where the router reports no violation and LVS joins it.
# Routed again, net8854 met the same junction; its paths stored from the
# driver read whole. Such a net keeps its wires and is stored again.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set open_nets {}
set partial 0
foreach line [split $report \n] {
  if {[regexp {partially unannotated drivers} $line]} {
    set partial 1
  } elseif {$partial && [regexp {^ (\S+)$} $line -> driver]} {
    set iterm [eco_pins_iterm $driver]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_pins: partly annotated driver $driver is not an instance pin on a net"
    }
    lappend open_nets [[$iterm getNet] getName]
    puts "eco_pins: [[$iterm getNet] getName] ($driver) is read in parts; stored again from its driver"
  }
}

set before [eco_snapshot]
set serial 0
set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

# Drivers come first: a buffer beside a driver also mends the edge at its
# loads, which then need no buffer of their own.
set drivers_first {}
set loads_after {}
foreach miss [lsort -unique $misses] {
  set iterm [eco_pins_iterm [lindex $miss 1]]
  if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
    lappend drivers_first $miss
  } else {
    lappend loads_after $miss
  }
}
set buffered_nets {}
foreach miss [concat $drivers_first $loads_after] {
  lassign $miss kind name
  puts "eco_pins: $name over its $kind limit"
  set iterm [eco_pins_iterm $name]
  if {$iterm eq "NULL"} {
    puts "eco_pins: $name ($kind) is not an instance pin; left"
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    puts "eco_pins: $name ($kind) is on no net; left"
    continue
  }
  if {$kind eq "slew" && [$net getSigType] eq "CLOCK"} {
    puts "eco_pins: $name ($kind) is a clock pin; left"
  } elseif {$kind eq "slew" && [$iterm isInputSignal] && [$net getName] in $buffered_nets} {
    puts "eco_pins: $name ($kind): its driver has a buffer beside it now"
  } elseif {$kind eq "slew" && [$iterm isInputSignal]} {
    set serial [eco_pins_free $serial]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_pin_buffer_$serial]
    set new_net [odb::dbNet_create $block eco_pin_net_$serial]
    $new_net setSigType [$net getSigType]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    $iterm connect $new_net
    eco_pins_place_at $buffer $iterm
    puts "eco_pins: $name ($kind): eco_pin_buffer_$serial beside it"
    incr serial
  } elseif {$kind in {capacitance slew} && [$iterm isOutputSignal]} {
    lappend buffered_nets [$net getName]
    set master [[$iterm getInst] getMaster]
    if {[dict exists $stronger [$master getName]]} {
      set next [dict get $stronger [$master getName]]
      [$iterm getInst] swapMaster [$db findMaster $next]
      puts "eco_pins: $name ($kind): [$master getName] becomes $next"
      continue
    }
    set serial [eco_pins_free $serial]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_pin_buffer_$serial]
    set new_net [odb::dbNet_create $block eco_pin_net_$serial]
    $new_net setSigType [$net getSigType]
    lappend buffered_nets [$new_net getName]
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    set ports [$net getBTerms]
    foreach load $loads {
      $load disconnect
      $load connect $new_net
    }
    foreach port $ports {
      $port disconnect
      $port connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    eco_pins_place_at $buffer $iterm
    puts "eco_pins: $name ($kind): eco_pin_buffer_$serial beside it takes [llength $loads] loads"
    incr serial
  } else {
    puts "eco_pins: $name ($kind) left"
  }
}

dict for {net_name entry} $setup_drivers {
  lassign $entry worst text
  set net [$worst getNet]
  set serial [eco_pins_free $serial]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_pin_buffer_$serial]
  set new_net [odb::dbNet_create $block eco_pin_net_$serial]
  foreach other [$net getITerms] {
    if {$other ne $worst} {
      $other disconnect
      $other connect $new_net
    }
  }
  foreach port [$net getBTerms] {
    $port disconnect
    $port connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  eco_pins_place_at $buffer $worst
  puts "eco_pins: $text drives eco_pin_buffer_$serial"
  incr serial
}
# The delay cell is sized on the live timing, its short new net not yet
# extracted, from the smallest up.
set hold_target 0.05
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
foreach entry $hold_ends {
  lassign $entry iterm pin text
  set net [$iterm getNet]
  set serial [eco_pins_free $serial]
  set delay [odb::dbInst_create $block [$db findMaster [lindex $delay_cells 0]] eco_hold_delay_$serial]
  set new_net [odb::dbNet_create $block eco_hold_net_$serial]
  $iterm disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $new_net
  $iterm connect $new_net
  eco_pins_place_at $delay $iterm
  foreach cell $delay_cells {
    if {[[$delay getMaster] getName] ne $cell} {
      $delay swapMaster [$db findMaster $cell]
    }
    set slack [get_property $pin slack_min]
    if {$slack >= $hold_target} {
      break
    }
  }
  puts [format "eco_pins: %s: eco_hold_delay_%d (%s) ahead of it, %.3f ns after" $text $serial $cell $slack]
  incr serial
}

# gates near a cumulative antenna limit
# The kit's deck, counting a diode only where it is joined at or below the
# layer judged, read a partition gate at 201 of 200 on Metal3 that
# check_antennas put at 197 (release 1.1). A gate within 10% of a
# cumulative limit gets a diode beside it. Only nets whose pins span
# 100 um or more can come near, and clock nets keep the tree's wiring. An
# input port's net leaves half of each limit to the wire outside, which
# this check cannot see: 35 um of the top's wire took a partition gate on
# cmd_in_data[8] from 166 to 207 (top-route-12).
set margin_report $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antenna_margin.txt
set margin_serial 0
set margin_diodes 0
set margin_nets 0
set diode_master [$db findMaster sg13g2_antennanp]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set share 0.9
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set share 0.5
    }
  }
  set span [$net getTermBBox]
  if {$share > 0.5 && [$span dx] + [$span dy] < [ord::microns_to_dbu 100.0]} {
    continue
  }
  incr margin_nets
  file delete $margin_report
  check_antennas -net [$net getName] -verbose -report_file $margin_report
  set report [open $margin_report]
  set pin ""
  set ratio ""
  set near {}
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set ratio ""
    } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {$ratio ne "" && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
      if {$limit > 0 && $ratio > $share * $limit && $pin ni $near} {
        lappend near $pin
      }
      set ratio ""
    }
  }
  close $report
  foreach pin $near {
    set iterm [eco_pins_iterm $pin]
    if {$iterm eq "NULL"} {
      error "eco_pins: antenna report names $pin, which the database does not hold"
    }
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    while {[$block findInst eco_antenna_diode_$margin_serial] ne "NULL"} {
      incr margin_serial
    }
    set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$margin_serial]
    [$diode findITerm A] connect $net
    eco_pins_place_at $diode $iterm
    puts [format "eco_pins: %s over %.0f%% of a cumulative antenna limit: eco_antenna_diode_%d beside it" \
      $pin [expr {$share * 100}] $margin_serial]
    incr margin_diodes
  }
}
file delete $margin_report
puts "eco_pins: $margin_nets nets of 100 um or more or from an input port read for cumulative antenna ratios, $margin_diodes diodes added"

# the level's own diodes, for cells placed since global routing
set level_diodes $::env(FLOW_DIR)/$::env(DESIGN_NAME)/edge_diodes.tcl
if {[file exists $level_diodes]} {
  source $level_diodes
  edge_diodes
}
global_connect

# spare groups for cells added since placement
set ::spare_top_up 1
source $::env(FLOW_DIR)/spares.tcl

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
if {$changed == 0} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  foreach name $open_nets {
    eco_store_from_driver [$block findNet $name]
  }
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  puts "eco_pins: no cell to change"
  exit
}
eco_place_and_route $before $::env(ECO_OUTPUT) {} $open_nets
