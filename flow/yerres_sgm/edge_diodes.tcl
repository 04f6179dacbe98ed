# antenna diodes at the partitions' edges
# Until release 1.4 the partition's abstract carried no gate or diffusion
# area, so the router's antenna check saw neither a gate inside a
# partition that a top wire joins nor the partition's driver behind a top
# gate. The kit's deck, with a diode counted only where it is joined at or
# below the layer judged, found such gates up to a ratio of 2,151 (release
# 1.1). The abstract now states them (flow/abstract_lef.py), and these
# diodes stay as a first protection that the check then judges. Each
# signal net across an edge gets an sg13g2_antennanp beside every
# partition input on it and, where a partition drives it, beside every top
# gate that it feeds. Clock nets keep the tree's own wiring. A net that the
# top drives and whose pins lie within 40 um of each other has too little
# top wire to need one: the pixel inputs' diodes crowded their port buffers
# in the north strip, and global routing was left with 10 overflows there.
# A net that a partition drives gets them however short, since the wire
# behind the driver lies inside the partition: 33 um of top wire from
# u_pair3's scan_out[7] to its port buffer read 240 (release 1.3). A site
# that already has a diode of its net within reach gets none, so the ECO
# adds only what cells placed since need.
set ::edge_diode_partitions {sgm_pair}
set ::edge_diode_reach 20.0
set ::edge_diode_span 40.0

proc edge_diode_spot {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    # just outside the edge that holds the pin
    set outline [$inst getBBox]
    set gap [ord::microns_to_dbu 2.0]
    set west [expr {$x - [$outline xMin]}]
    set east [expr {[$outline xMax] - $x}]
    set south [expr {$y - [$outline yMin]}]
    set north [expr {[$outline yMax] - $y}]
    set nearest [lindex [lsort -integer [list $west $east $south $north]] 0]
    if {$nearest == $west} {
      set x [expr {[$outline xMin] - 2 * $gap}]
    } elseif {$nearest == $east} {
      set x [expr {[$outline xMax] + $gap}]
    } elseif {$nearest == $north} {
      set y [expr {[$outline yMax] + $gap}]
    } else {
      set y [expr {[$outline yMin] - 2 * $gap}]
    }
  }
  return [list $x $y]
}

proc edge_diode_near {net x y} {
  set reach [ord::microns_to_dbu $::edge_diode_reach]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) <= $reach && abs([$box yMin] - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# new diodes, placed beside their sites and not yet legalized
proc edge_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set serial 0
  set added {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set partition_inputs {}
    set partition_drives 0
    set top_gates {}
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {[$cell getName] in $::edge_diode_partitions} {
        if {[$iterm isInputSignal]} {
          lappend partition_inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
          set partition_drives 1
        }
      } elseif {[$iterm isInputSignal] && ![$cell isBlock] && [$cell getType] ne "CORE_ANTENNACELL"} {
        lappend top_gates $iterm
      }
    }
    set span [$net getTermBBox]
    if {!$partition_drives && [$span dx] + [$span dy] < [ord::microns_to_dbu $::edge_diode_span]} {
      continue
    }
    set sites $partition_inputs
    if {$partition_drives} {
      lappend sites {*}$top_gates
    }
    foreach iterm $sites {
      lassign [edge_diode_spot $iterm] x y
      if {[edge_diode_near $net $x $y]} {
        continue
      }
      while {[$block findInst edge_diode_$serial] ne "NULL"} {
        incr serial
      }
      set diode [odb::dbInst_create $block $master edge_diode_$serial]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend added $diode
    }
  }
  global_connect
  puts "edge_diodes: [llength $added] diodes added beside partition pins and the top gates they drive"
  return $added
}
