source $::env(FLOW_DIR)/yerres_sgm/legalize.tcl
