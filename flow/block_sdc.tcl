# One mode and one corner a session, as sign-off reads them. The written
# constraints name their objects and give the clock arrival that the port
# budgets count from as a number of this corner.
set mode $::env(BLOCK_MODE)
set corner $::env(BLOCK_CORNER)
source [file dirname [file normalize [info script]]]/block_libraries.tcl
read_db $::env(BLOCK_ODB)
read_spef $::env(BLOCK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

# reference arrivals
# A budget counts from the clock at the register nearest the mean arrival,
# its late arrival for -max and its early one for -min, as the timer takes a
# -reference_pin. Those two arrivals are the numbers written below.
set clk_period [get_property [get_clocks clk] period]
set pclk_period [get_property [get_clocks pclk] period]
foreach clock {clk pclk} {
  lassign [at_mean_arrival $clock] - - - pin
  if {$pin eq ""} {
    error "block_sdc: $clock has no reference register, so the tree is not built"
  }
  dict set reference $clock register [get_full_name $pin]
  dict set reference $clock late [get_property $pin arrival_max_rise]
  dict set reference $clock early [get_property $pin arrival_min_rise]
  dict set reference $clock mean [mean_clock_arrival $clock]
}

proc number {value} {
  return [format %.4f $value]
}

proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [get_full_name $object]
  }
  if {![llength $found]} {
    error "block_sdc: a query of the constraints matches nothing"
  }
  return [lsort $found]
}

# An input budget starts at the reference arrival, so the arrival is added
# to it; an output budget ends there, so the arrival is taken off.
proc budget {direction clock max ports} {
  global reference
  set command [dict get {in set_input_delay out set_output_delay} $direction]
  set sign [dict get {in 1 out -1} $direction]
  set late [dict get $reference $clock late]
  set early [dict get $reference $clock early]
  set objects "\[get_ports {$ports}\]"
  return [list \
    "$command -clock $clock -max [number [expr {$max + $sign * $late}]] $objects" \
    "$command -clock $clock -min [number [expr {$sign * $early}]] $objects"]
}

set bist_enables [names [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_BIST_EN"]]
set partition_resets [names [get_pins -of_objects [get_cells -filter "ref_name == sgm_pair"] -filter "name == rst_n"]]
set core_scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set core_scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}

set lines [list \
  "# written by flow/block_sdc.tcl from constraints/yerres_sgm_$mode.sdc on the final database, $corner corner" \
  "" \
  "# clocks" \
  "create_clock -name clk -period [number $clk_period] \[get_ports clk\]" \
  "create_clock -name pclk -period [number $pclk_period] \[get_ports pclk\]" \
  "set_propagated_clock \[get_clocks {clk pclk}\]" \
  "set_clock_uncertainty -setup 0.26 \[get_clocks {clk pclk}\]" \
  "set_clock_uncertainty -hold 0.05 \[get_clocks {clk pclk}\]" \
  "" \
  "# on-chip variation" \
  "set_timing_derate -early 0.95 -cell_delay" \
  "set_timing_derate -late 1.05 -cell_delay" \
  "set_timing_derate -early 0.95 -net_delay" \
  "set_timing_derate -late 1.05 -net_delay" \
  ""]

if {$mode eq "shift"} {
  lappend lines \
    "# Shift holds scan enable and the reset bypass on, which opens every clock" \
    "# gate and hands the flop resets to rst_n and presetn." \
    "set_case_analysis 1 \[get_ports test_mode\]" \
    "set_case_analysis 1 \[get_ports scan_en\]"
} else {
  lappend lines \
    "# Scan is off. test_mode and scan_en are static pins that the tester holds." \
    "set_case_analysis 0 \[get_ports test_mode\]" \
    "set_case_analysis 0 \[get_ports scan_en\]"
}
if {$mode eq "bist"} {
  lappend lines \
    "" \
    "# The BIST run moves every top macro to its BIST port for the whole test." \
    "# A_BIST_EN is driven by the BIST engine, so it is held here instead. The" \
    "# partitions' macros are inside their own timing views." \
    "set_case_analysis 1 \[get_pins {$bist_enables}\]"
}

lappend lines \
  "" \
  "# drivers and loads" \
  "set_driving_cell -lib_cell sg13g2_buf_4 -pin X \[all_inputs\]" \
  "set_load 0.010 \[all_outputs\]" \
  "set_max_fanout 8 \[current_design\]" \
  "" \
  "# port budgets" \
  "# Each budget counts from the clock at the register nearest the mean" \
  "# register arrival, late for -max and early for -min:" \
  "# clk [number [dict get $reference clk late]] and [number [dict get $reference clk early]] ns at [dict get $reference clk register]," \
  "# pclk [number [dict get $reference pclk late]] and [number [dict get $reference pclk early]] ns at [dict get $reference pclk register]." \
  "# The mean register arrival is [number [dict get $reference clk mean]] ns for clk and [number [dict get $reference pclk mean]] ns for pclk." \
  "" \
  "# pixel ports" \
  {*}[budget in clk 3.5 {pix*_data[*] pix*_valid pix*_sof pix*_sol}] \
  "" \
  "# profile stream" \
  {*}[budget in clk 3.9 {m_axis_tready}] \
  {*}[budget out clk 3.9 {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}] \
  "" \
  "# BIST status" \
  {*}[budget out clk [expr {0.5 * $clk_period}] {bist_done bist_pass}] \
  "" \
  "# APB" \
  {*}[budget in pclk 10.0 {paddr[*] psel penable pwrite pwdata[*]}] \
  {*}[budget out pclk 10.0 {prdata[*] pready pslverr}] \
  "" \
  "# scan chains" \
  "# Chains 0 to 6 shift on clk and chain 7 on pclk." \
  {*}[budget in clk [expr {0.5 * $clk_period}] $core_scan_inputs] \
  {*}[budget out clk [expr {0.5 * $clk_period}] $core_scan_outputs] \
  {*}[budget in pclk [expr {0.5 * $pclk_period}] {scan_in[7]}] \
  {*}[budget out pclk [expr {0.5 * $pclk_period}] {scan_out[7]}] \
  "" \
  "# access handshake between pclk and clk" \
  "# Every crossing is a level through a two-flop synchronizer or a word held" \
  "# stable for the whole four-phase handshake. The bound of one clk period" \
  "# keeps each one well inside the two-flop delay, and hold between the" \
  "# clocks means nothing." \
  "set_max_delay -ignore_clock_latency -from \[get_clocks pclk\] -to \[get_clocks clk\] [number $clk_period]" \
  "set_false_path -hold -from \[get_clocks pclk\] -to \[get_clocks clk\]" \
  "set_max_delay -ignore_clock_latency -from \[get_clocks clk\] -to \[get_clocks pclk\] [number $clk_period]" \
  "set_false_path -hold -from \[get_clocks clk\] -to \[get_clocks pclk\]" \
  "" \
  "# resets and the BIST pin" \
  "# rst_n and presetn are asserted asynchronously and released through reset" \
  "# synchronizers, and bist_start is sampled by a two-flop synchronizer, so" \
  "# none has a clock. Each is bounded by one period of the clock that" \
  "# receives it, and hold is not checked on them." \
  "set_max_delay -ignore_clock_latency -from \[get_ports rst_n\] [number $clk_period]" \
  "set_false_path -hold -from \[get_ports rst_n\]" \
  "set_max_delay -ignore_clock_latency -from \[get_ports bist_start\] [number $clk_period]" \
  "set_false_path -hold -from \[get_ports bist_start\]" \
  "set_max_delay -ignore_clock_latency -from \[get_ports presetn\] [number $pclk_period]" \
  "set_false_path -hold -from \[get_ports presetn\]" \
  "" \
  "# partition resets" \
  "# Each partition synchronizes the raw rst_n itself, and its timing view" \
  "# has no check on that pin, so the trunk to it gets the same bound." \
  "set_max_delay -ignore_clock_latency -to \[get_pins {$partition_resets}\] [number $clk_period]" \
  "set_false_path -hold -to \[get_pins {$partition_resets}\]"

set file [open $::env(BLOCK_OUT) w]
puts $file [join $lines \n]
close $file
puts "block_sdc: $mode $corner, clk mean [number [dict get $reference clk mean]] ns,\
  pclk mean [number [dict get $reference pclk mean]] ns"

# the mode as the flow reads it, for flow/block_sdc_check.tcl
# Every port, register data pin and macro or partition input is listed with
# its slack, and every constraint as the timer holds it.
write_sdc -no_timestamp -digits 4 $::env(BLOCK_WRITTEN)
set file [open $::env(BLOCK_SLACK) w]
puts $file [list worst $mode $corner [sta::worst_slack -max] [sta::worst_slack -min] \
  [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
foreach object [concat [all_inputs] [all_outputs]] {
  puts $file [list port [get_full_name $object] [get_property $object slack_max] [get_property $object slack_min]]
}
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_* || ref_name == sgm_pair"]
foreach object [concat [all_registers -data_pins] [get_pins -of_objects $macros -filter "direction == input"]] {
  puts $file [list pin [get_full_name $object] [get_property $object slack_max] [get_property $object slack_min]]
}
close $file

# mean register arrival of each clock, the block's insertion delay
if {[info exists ::env(BLOCK_LATENCY)]} {
  set file [open $::env(BLOCK_LATENCY) w]
  puts $file "clk [number [dict get $reference clk mean]]"
  puts $file "pclk [number [dict get $reference pclk mean]]"
  close $file
}
