# The mode comes from the file that sources this one (sgm_pair_func.sdc and
# the others). Read alone, as the implementation flow does, it leaves
# test_mode and scan_en free, so shift paths get hold repair there.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}
set mode $::sdc_mode

source /opt/signoff/sdc.tcl

# core clock
if {$mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 8.68
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
# gate and hands the flop resets to rst_n.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# The BIST run moves every macro to its BIST port for the whole test.
# A_BIST_EN is driven by the BIST engine, so it is held here instead.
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

set outside [at_mean_arrival clk]

# pixel port
# Each pixel input is registered at the north edge. The budget leaves the
# top its 3.5 ns of board delay and the short wire from the pin.
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_sof pix_sol}]
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

# result and command chains
# Both chains are registered at both edges of every partition, so half the
# period is left on each side of a channel.
set chain_inputs [get_ports {res_in_valid res_in_data[*] cmd_in_valid cmd_in_data[*]}]
set chain_outputs [get_ports {res_out_valid res_out_data[*] cmd_out_valid cmd_out_data[*]}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $chain_inputs
set_input_delay {*}$outside -min 0.0 $chain_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $chain_outputs
set_output_delay {*}$outside -min 0.0 $chain_outputs

# partition number, tied at the top
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports {pair_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {pair_id[*]}]

# scan chains
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# test controls, timed only where no case analysis holds them
if {$mode eq "flow"} {
  set test_inputs [get_ports {test_mode scan_en}]
  set_input_delay {*}$outside -max [expr {0.3 * $clk_period}] $test_inputs
  set_input_delay {*}$outside -min 0.0 $test_inputs
}

# core reset
# rst_n is asserted asynchronously and released through the partition's own
# reset synchronizer, so it has no clock. The bound keeps its spread across
# the partition within one period of clk, and hold is not checked on it.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
