source $::env(FLOORPLAN_OUT)/pins.tcl
