# routed ECOs whose incremental route may overflow
# Delay cells on the pixel inputs crowd the two-row strip north of the
# partitions, where the global router counts 35% of Metal2 (adjustment
# 0.65). After the timing ECO on the RTL of release 1.3 the incremental
# route found 11 overflows on a 30 um stretch of it above u_pair0 and
# stopped (GRT-0232). The detailed router has every track there, and
# sign-off's routing check judges what it leaves, so these ECOs' incremental
# routes and antenna repairs accept overflow. ECO_SCRIPT names the ECO that runs.
if {[info commands global_route_counted] eq ""} {
  rename global_route global_route_counted
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    global_route_counted {*}$args
  }
  # the antenna repair's own reroute marks its guides congested otherwise,
  # and the detailed route after it then stops (DRT-0352)
  rename repair_antennas repair_antennas_counted
  proc repair_antennas {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    repair_antennas_counted {*}$args
  }
}

# pixel inputs' hold without new cells
# The 16 data pins of a partition's pixel port lie within 15 um, so delay
# cells on those nets crowd the strip at that point: with eight on
# u_pair0's, the pin ECO after them left two nets routed into the
# partition (16 shorts). In the timing ECO the pixel nets are held again,
# and where one misses hold by the margin, its input buffer becomes a delay
# cell of the kit, which adds no cell and no net.
if {$::env(ECO_SCRIPT) eq "eco_timing.tcl"} {
  source $::env(FLOW_DIR)/yerres_sgm/held_nets.tcl
  set ::pixel_held 0
  set ::pixel_delays {}
  proc pixel_hold_nets {} {
    if {!$::pixel_held} {
      hold_nets 1
      set ::pixel_held 1
    }
  }
  proc pixel_path_slack {pin} {
    set paths [find_timing_paths -path_delay min -to $pin]
    if {[llength $paths] == 0} {
      error "eco: no hold path through [get_full_name $pin]"
    }
    return [get_property [lindex $paths 0] slack]
  }
  proc pixel_hold_swap {} {
    set block [ord::get_db_block]
    set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set margin $::env(ECO_HOLD_MARGIN)
    set swapped 0
    foreach bterm [$block getBTerms] {
      if {![regexp {^pix[0-3]_(data\[[0-9]+\]|valid|sof|sol)$} [$bterm getName]]} {
        continue
      }
      set buffer ""
      set load ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq ""} {
        error "eco: [$bterm getName] has no input buffer"
      }
      foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[string match u_pair* [[$iterm getInst] getName]]} {
          set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {$load eq ""} {
        error "eco: [$bterm getName] reaches no partition pin"
      }
      set slack [pixel_path_slack $load]
      if {$slack < $margin} {
        $buffer swapMaster $delay
        lappend ::pixel_delays $buffer
        puts [format "eco: %s hold %.3f ns, %s becomes %s, now %.3f ns" [$bterm getName] $slack \
          [$buffer getName] [$delay getName] [pixel_path_slack $load]]
        incr swapped
      }
    }
    puts "eco: $swapped pixel input buffers became delay cells"
  }
  rename repair_design repair_design_pixels
  proc repair_design {args} {
    pixel_hold_nets
    repair_design_pixels {*}$args
  }
  rename repair_timing repair_timing_pixels
  proc repair_timing {args} {
    pixel_hold_nets
    if {"-hold" in $args} {
      pixel_hold_swap
    }
    repair_timing_pixels {*}$args
  }
}

source $::env(FLOW_DIR)/$::env(ECO_SCRIPT)

# the pin ECOs may buffer a pixel net again
if {$::env(ECO_SCRIPT) eq "eco_timing.tcl"} {
  hold_nets 0
  foreach delay $::pixel_delays {
    [[$delay findITerm X] getNet] setDoNotTouch 0
  }
  puts "held nets: [llength $::pixel_delays] more behind the delay cells released"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
}
