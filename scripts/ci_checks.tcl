# Checks on the partition, each failure on a line that starts with FAIL.
# Inputs: PLACED_ODB and CHECK_MODE, which is flow, func, bist or shift on
# the globally placed database, or grid on the floorplan with its grid.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set mode $::env(CHECK_MODE)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# supply grid
# Cells are off their rows until legalized, so the grid and the macros'
# supply pins are checked on the floorplan.
if {$mode eq "grid"} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      puts "FAIL: supply $net: $message"
    }
  }
  exit
}

# constraints
# A name that matches nothing stops or warns while the file is read, and
# check_setup warns on every unconstrained endpoint.
if {$mode eq "flow"} {
  set sdc constraints/sgm_pair.sdc
} else {
  set sdc constraints/sgm_pair_$mode.sdc
}
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL: $sdc: $message"
}
puts "check_setup, mode $mode"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
if {$mode eq "bist"} {
  set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  if {[llength $macros] != 4} {
    puts "FAIL: bist mode found [llength $macros] macros, not 4"
  }
}
if {$mode ne "flow"} {
  exit
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL: macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    puts "FAIL: macro $name is off the 5 nm manufacturing grid"
  }
  set plain [string map {\\ {}} $name]
  set expected [expr {[string match *line* $plain] || [string match {*\[1\]*} $plain] ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    puts "FAIL: macro $name is [$inst getOrient], planned $expected"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL: macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "macros checked: [llength $macros]"

# supplies
# The placer's buffers join the supplies by the stored rules, as the flow
# connects them after placement.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "FAIL: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
puts "unconnected supply pins: $floating"
