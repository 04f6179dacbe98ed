# port nets, cell pins and wire shapes, for the antenna figures of an abstract
proc write_port_list {path} {
  set block [ord::get_db_block]
  set ports [open $path w]
  puts $ports "units [$block getDbUnitsPerMicron]"
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "port_list: port [$bterm getName] has no net"
    }
    if {[llength [$net getSWires]] > 0} {
      error "port_list: port net [$net getName] has special wiring, which the antenna figures do not count"
    }
    puts $ports "port [$bterm getName] [$net getName]"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      puts $ports "cell [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $ports "shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }

    # segments and vias
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          puts $ports "shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          puts $ports "shape [[$box getTechLayer] getName] [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}]\
            [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]"
        }
      }
    }

    # The path iterator leaves out minimum-area patches, and the decoder
    # cannot hand their corners to Tcl. They are read from the wire's own
    # data (opcode 14, four offsets from the last point) in decoder order.
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 0x1f) == 14} {
        lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
      }
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
        if {[llength $patches] == 0} {
          error "port_list: [$net getName] has more patches in its decoder than in its wire data"
        }
        set patches [lassign $patches patch]
        lassign $patch left bottom right top
        puts $ports "shape [[$decoder getLayer] getName] [expr {$x + $left}] [expr {$y + $bottom}]\
          [expr {$x + $right}] [expr {$y + $top}]"
      }
    }
    if {[llength $patches] > 0} {
      error "port_list: [$net getName] has [llength $patches] patches in its wire data that its decoder did not return"
    }
  }
  close $ports
}
