# global route
# A design may add its own layer settings for global routing alone. The
# detours around the stacked macros need more rounds than the default 30.
export PRE_GLOBAL_ROUTE_TCL = $(wildcard $(FLOW_DIR)/$(DESIGN_NICKNAME)/pre_global_route.tcl)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
