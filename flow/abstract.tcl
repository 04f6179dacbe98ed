# One corner a session, so that each view keeps its own clock-to-output.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(ABSTRACT_CORNER)
set design $::env(ABSTRACT_DESIGN)
set out $::env(ABSTRACT_OUT)
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $sram/lib/${macro}_$macro_suffix.lib
}
read_db $::env(ABSTRACT_ODB)

# The routed view times the built tree on the extracted wires, the placed
# view an ideal clock on estimated ones.
set ::timing_view 1
if {[info exists ::env(ABSTRACT_SPEF)]} {
  # Sign-off reads the wires with 12% more capacitance at the slow corner
  # and 12% less at the fast one (the C_UNIT of its parasitics). At the
  # nominal extraction the slow view was up to 0.21 ns short on setup at
  # the pixel inputs and its clock 58 ps early.
  set scale [dict get {slow 1.12 fast 0.88 typ 1} $corner]
  set source [open $::env(ABSTRACT_SPEF)]
  set text [read $source]
  close $source
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
    error "abstract: no capacitance unit of 1 PF in $::env(ABSTRACT_SPEF)"
  }
  set scaled $out/${design}_$corner.spef
  set target [open $scaled w]
  puts -nonewline $target $text
  close $target
  unset text
  read_spef $scaled
  file delete $scaled
  set ::clock_tree_built 1
  read_sdc $::env(YERRES_SDC)
} else {
  read_sdc $::env(YERRES_SDC)
  source [file dirname [file normalize [info script]]]/rc.tcl
  estimate_parasitics -placement
}

# boundary slews
# The view is written without driving cells, which write_timing_model would
# count into every arc, but with about the slew that the top's spine leaf
# gives at the clock pin, and the same at the data pins. An ideal edge at
# clk made the partition's tree 44 ps faster at the slow corner than a
# 0.1 ns edge did.
set slew [dict get {slow 0.10 fast 0.06 typ 0.08} $corner]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set_input_transition $slew [concat $inputs [get_ports clk]]

# timing view
# The source latency is left out, since the top's tree is balanced to the
# registers inside the partition from the view's own clock arcs.
set_clock_latency -source 0 [all_clocks]
set view $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# mean arrival at the partition's registers, for the top's balance
if {[info exists ::env(ABSTRACT_SPEF)]} {
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $means] != 1} {
    error "abstract: no single mean clock arrival ($means)"
  }
  set mean [lindex [dict values $means] 0]
  if {$mean < 1e-3} {
    set mean [expr {$mean * 1e9}]
  }
  set file [open $out/${design}_$corner.latency w]
  puts $file [format %.4f $mean]
  close $file
  puts [format "mean register arrival %.3f ns" $mean]
}

# derated checks
# write_timing_model sets the derates aside, so each setup and hold margin
# of the view holds the partition's clock and data delays without them,
# and the top derates only its own part of the path. At the slow corner
# that left the pixel inputs' hold and setup about 0.2 ns optimistic. Each
# input's margins are measured again here with the derates, from a virtual
# clock at the port, and the view takes the larger of the two.
set period [get_property [get_clocks clk] period]
create_clock -name boundary -period $period
set_clock_uncertainty 0 [get_clocks clk]
set_input_delay 0 -clock boundary -add_delay $inputs
group_path -name boundary -from [get_clocks boundary]
set margins {}
foreach port $inputs {
  foreach edge {rise fall} {
    foreach check {min max} {
      # a bound set by set_max_delay is no check of the view
      foreach end [find_timing_paths -${edge}_from $port -path_delay $check -path_group boundary \
        -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        if {[$end is_check]} {
          set slack [get_property $end slack]
          dict set margins [get_full_name $port] $check $edge \
            [expr {$check eq "min" ? -$slack : $period - $slack}]
          break
        }
      }
    }
  }
}

set file [open $view]
set lines [split [read $file] \n]
close $file
set pin ""
set check ""
set edge ""
set raised {}
set kept {}
set patched {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    set check ""
    if {[regexp {^(hold|removal)_} $type]} {
      set check min
    } elseif {[regexp {^(setup|recovery)_} $type]} {
      set check max
    }
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\) \{$} $line -> found]} {
    set edge $found
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    # the reset's arc comes from its set_max_delay bound and stays as written
    if {![dict exists $margins $pin $check $edge]} {
      lappend kept "$pin $check $edge"
    } elseif {[dict get $margins $pin $check $edge] > $value} {
      set derated [dict get $margins $pin $check $edge]
      lappend raised [expr {$derated - $value}]
      set line [format "%s%.5f%s" $head $derated $tail]
    }
  }
  lappend patched $line
}
set file [open $view w]
puts -nonewline $file [join $patched \n]
close $file
if {[llength $raised]} {
  puts [format "derated checks: %d of the view's margins raised, by up to %.3f ns" \
    [llength $raised] [tcl::mathfunc::max {*}$raised]]
}
if {[llength $kept]} {
  puts "derated checks: kept as written, with no check behind them: [join $kept {, }]"
}

# physical view, every shape as it is
# flow/abstract_lef.py then covers Metal1 to Metal4 and keeps Metal5 and
# TopMetal1 as drawn, so the top can route over the partition's corridor.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $out/${design}_shapes.lef
}

# antenna figures of the routed ports
# The port list gives each port's cell pins and wires; the antenna report
# gives each input's gates with the ratios of the partition's own wire,
# layer by layer, for flow/abstract_lef.py.
if {$corner eq "slow" && [info exists ::env(ABSTRACT_SPEF)]} {
  source [file dirname [file normalize [info script]]]/port_list.tcl
  write_port_list $out/${design}_ports.txt
  set report [open $out/${design}_antenna.txt w]
  set single $out/${design}_antenna_net.txt
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    file delete $single
    check_antennas -verbose -net [$net getName] -report_file $single
    if {![file exists $single]} {
      error "abstract: no antenna report for the input $name"
    }
    set file [open $single]
    puts $report "port $name"
    puts -nonewline $report [read $file]
    close $file
  }
  file delete $single
  close $report
}
