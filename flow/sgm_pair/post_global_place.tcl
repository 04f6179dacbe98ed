# T2B read word, one clock gate per band
# The word's 144 flops share one clock gate. The bits from T2B macro 2 sit
# in band 2, the rest in band 1, and the gate's tree then crossed the macro
# stack, which global routing could not take round the stack (35 overflows
# on that one net). A second gate on the same enable serves the flops below
# the stack, so each branch stays in its band.
set block [ord::get_db_block]
set lower [[$block findInst {g_t2b_memory\[1\].u_memory.u_macro}] getBBox]
set stack_low [[[$block findInst {g_t2b_memory\[2\].u_memory.u_macro}] getBBox] yMin]
set flops {}
foreach inst [$block getInsts] {
  if {[string first u_t2b.above_row [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] != 144} {
  error "t2b read word: expected 144 flops, found [llength $flops]"
}
set gated [[[lindex $flops 0] findITerm CLK] getNet]
set gate ""
foreach iterm [$gated getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq "" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
  error "t2b read word: no clock gate drives [$gated getName]"
}
set below {}
foreach inst $flops {
  if {[[$inst findITerm CLK] getNet] ne $gated} {
    error "t2b read word: [$inst getName] is not on [$gated getName]"
  }
  if {[lindex [$inst getLocation] 1] < $stack_low} {
    lappend below $inst
  }
}
if {[llength $below] > 0} {
  set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_band2]
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set clone_net [odb::dbNet_create $block [$gated getName]_band2]
  [$clone findITerm GCLK] connect $clone_net
  set x 0
  set y 0
  foreach inst $below {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $clone_net
    lassign [$inst getLocation] fx fy
    incr x $fx
    incr y $fy
  }
  $clone setLocation [expr {$x / [llength $below]}] [expr {$y / [llength $below]}]
  $clone setPlacementStatus PLACED
}
puts "t2b read word: [llength $below] of 144 flops on a second clock gate below the stack"

# registers at the macro outputs
# Each SRAM output feeds one register alone. Global placement left some
# of them up to 275 um from their pin, and the routed wire then loaded the
# output with 64.5 fF against the macro's 64. Each such register moves
# beside its pin, ahead of the clock gates, which follow their registers.
set output_registers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set register [[lindex $loads 0] getInst]
    if {[$register findITerm CLK] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    $register setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $register setPlacementStatus PLACED
    incr output_registers
  }
}
puts "macro outputs: $output_registers registers moved beside their pins"

# clock gates with their registers
# Global placement leaves a gate between its enable logic and its
# registers, up to 1.2 mm from their centre, and the tree builder then
# feeds the gate's clock pin over a long wire (a 0.9 ns edge once routed).
# Each gate moves to the centre of the pins it clocks, so the tree builder
# clusters its clock pin with the registers around it; the enable is
# repaired like any other net.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock gate [$inst getName] clocks nothing"
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  puts [format "clock gate %s: %d pins, moved %.1f um" [$inst getName] $count \
    [expr {(abs($x / $count - $old_x) + abs($y / $count - $old_y)) / 1000.0}]]
}

# registers at the macro inputs
# A register that drives SRAM inputs alone (its scan-out aside) moves
# beside those pins, so the wire into the macro is short and the hold
# delay cells that the pins need stand beside them too. Otherwise a
# repair buffer ends up far from the pin, and moving it there later
# leaves the register driving the long wire.
set macro_registers [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set only_macros 1
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {![[[$other getInst] getMaster] isBlock] && [[$other getMTerm] getName] ne "SCD"} {
        set only_macros 0
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL" || !$only_macros || [llength [$net getBTerms]] > 0} {
      continue
    }
    dict lappend macro_registers [$driver getName] $iterm
  }
}
dict for {name pins} $macro_registers {
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set register [$block findInst $name]
  $register setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $register setPlacementStatus PLACED
}
puts "macro inputs: [dict size $macro_registers] registers moved beside their pins"

source $::env(FLOW_DIR)/spares.tcl
