# pixel inputs held until the routed clock
# The repairs before routing time against a trial route, which leaves the
# partitions' clock pins up to 1.6 ns from the balance that the clock ECO
# draws on the routed wires. Padding the pixel inputs for that filled the
# two-row strip north of the partitions with delay cells (505, and 67
# overflows at global route). The nets from the pixel ports to the
# partitions are therefore held from the tree's repair to the timing ECO,
# which repairs their hold on the routed, balanced clock.

proc held_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^pix[0-3]_(data\[[0-9]+\]|valid|sof|sol)$} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      lappend nets $net
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm X] getNet]
        }
      }
      set net $next
    }
  }
  return $nets
}

proc hold_nets {held} {
  set nets [held_nets]
  foreach net $nets {
    $net setDoNotTouch $held
  }
  puts "held nets: [llength $nets] pixel nets [expr {$held ? {held} : {released}}]"
}
