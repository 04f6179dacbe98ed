# One corner a session, so that each view keeps its own clock-to-output.
set corner $::env(BLOCK_CORNER)
source [file dirname [file normalize [info script]]]/block_libraries.tcl
read_db $::env(BLOCK_ODB)
read_spef $::env(BLOCK_SPEF)

# built tree, inputs without a driver
# The constraints are read as the flow reads them, with test_mode and
# scan_en free, so that the view keeps the scan arcs for the chip's own
# case analysis.
set ::clock_tree_built 1
set ::timing_view 1
unset -nocomplain ::sdc_mode
read_sdc $::env(YERRES_SDC)

# timing view
# The source latency is left out, since the insertion delay is inside the
# view's clock arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name yerres_sgm_$corner $::env(BLOCK_OUT)
