# The mode comes from the file that sources this one (yerres_sgm_func.sdc and
# the others). Read alone, as the implementation flow does, it leaves
# test_mode and scan_en free, so shift paths get hold repair there.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}
set mode $::sdc_mode

source /opt/signoff/sdc.tcl

# clocks
if {$mode eq "shift"} {
  set clk_period 40.0
  set pclk_period 40.0
} else {
  set clk_period 8.68
  set pclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional and BIST modes run with scan off. test_mode and scan_en are
# static pins that the tester holds.
if {$mode in {func bist}} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Shift holds scan enable and the reset bypass on, which opens every clock
# gate and hands the flop resets to rst_n and presetn.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# The BIST run moves every top macro to its BIST port for the whole test.
# A_BIST_EN is driven by the BIST engine, so it is held here instead. The
# partitions' macros are inside their own timing views.
if {$mode eq "bist"} {
  set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  set_case_analysis 1 [get_pins -of_objects $macros -filter "name == A_BIST_EN"]
}

# drivers and loads
# A timing view is written without the driver, which write_timing_model
# would otherwise count into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# pixel ports
set pixel_inputs [get_ports {pix*_data[*] pix*_valid pix*_sof pix*_sol}]
set_input_delay {*}$core_outside -max 3.5 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs

# profile stream
set_input_delay {*}$core_outside -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 3.9 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# BIST status
set_output_delay {*}$core_outside -max [expr {0.5 * $clk_period}] [get_ports {bist_done bist_pass}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bist_done bist_pass}]

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# scan chains
# Chains 0 to 6 shift on clk and chain 7 on pclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max [expr {0.5 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max [expr {0.5 * $pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# test controls, timed only where no case analysis holds them
if {$mode eq "flow"} {
  set test_inputs [get_ports {test_mode scan_en}]
  set_input_delay {*}$core_outside -max [expr {0.3 * $clk_period}] $test_inputs
  set_input_delay {*}$core_outside -min 0.0 $test_inputs
  # the pins change only in shift, which signoff times at 40 ns; across the
  # 7.9 mm strip they cannot meet the 8.68 ns period, so the flow repairs
  # their hold alone
  set_false_path -setup -from $test_inputs
}

# access handshake between pclk and clk
# Every crossing is a level through sync_2ff or a word held stable for the
# whole four-phase handshake. The bound of one clk period keeps each one well
# inside the two-flop delay, and hold between the clocks means nothing.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# resets and the BIST pin
# rst_n and presetn are asserted asynchronously and released through reset
# synchronizers, and bist_start is sampled by sync_2ff, so none has a clock.
# Each is bounded by one period of the clock that receives it, and hold is
# not checked on them.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports bist_start] $clk_period
set_false_path -hold -from [get_ports bist_start]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold -from [get_ports presetn]

# partition resets
# Each partition synchronizes the raw rst_n itself, and its timing view
# has no check on that pin, so the trunk to it gets the same bound.
set partitions [get_cells -filter "ref_name == sgm_pair"]
set partition_resets [get_pins -of_objects $partitions -filter "name == rst_n"]
set_max_delay -ignore_clock_latency -to $partition_resets $clk_period
set_false_path -hold -to $partition_resets
