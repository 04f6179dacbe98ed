# port budgets on the built tree
# SDC_FILE is gone by this stage, so the constraints come from YERRES_SDC.
set ::clock_tree_built 1
unset -nocomplain ::sdc_mode
source $::env(YERRES_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
