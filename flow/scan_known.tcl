# flops whose value is known after reset
# A flop is known if its reset pin is driven from the reset tree and no
# path from an unknown source reaches its data input. Unknown sources are
# flops with a tied reset, latches and macro outputs; the unknown values
# spread forward through gates to data inputs, scan inputs aside, until
# nothing changes. A chain that ends on a known flop drives scan_out with
# a known value after reset.
proc scan_is_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc scan_reset_tied {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 1
  }
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_known_flops {block} {
  set unknown [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    } elseif {[scan_is_flop $inst]} {
      if {[scan_reset_tied $inst]} {
        dict set unknown [$inst getName] 1
        lappend queue [[$inst findITerm Q] getNet]
      }
    } elseif {[string match sg13g2_dl* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[scan_is_flop $inst]} {
          if {$pin eq "D" && ![dict exists $unknown [$inst getName]]} {
            dict set unknown [$inst getName] 1
            lappend next [[$inst findITerm Q] getNet]
          }
          continue
        }
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set queue $next
  }
  set known [dict create]
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst] && ![dict exists $unknown [$inst getName]]} {
      dict set known [$inst getName] 1
    }
  }
  return $known
}

# Each chain ends on a known flop that may end a chain: where its last
# flop is not one, the nearest such flop to its scan_out port, taken from
# inside any chain of the group, moves to the end.
proc scan_known_ends {orders ports known allowed} {
  set ends {}
  dict for {chain order} $orders {
    lappend ends [lindex $order end]
  }
  dict for {chain order} $orders {
    set last [lindex $order end]
    if {[dict exists $known [$last getName]] && [{*}$allowed $last]} {
      continue
    }
    lassign [dict get $ports $chain] port_x port_y
    set best ""
    set best_distance 0
    dict for {other other_order} $orders {
      foreach inst [lrange $other_order 1 end-1] {
        if {![dict exists $known [$inst getName]] || $inst in $ends || ![{*}$allowed $inst]} {
          continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $port_x) + abs(([$box yMin] + [$box yMax]) / 2 - $port_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
          set best_chain $other
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 4 "scan chain $chain: no flop known after reset may end it"
    }
    set from [dict get $orders $best_chain]
    set index [lsearch -exact $from $best]
    dict set orders $best_chain [lreplace $from $index $index]
    dict lappend orders $chain $best
    lappend ends $best
    puts [format "scan chain %s ends on %s, known after reset, %.0f um from its port" $chain [$best getName] \
      [ord::dbu_to_microns $best_distance]]
  }
  return $orders
}
