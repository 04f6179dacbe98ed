# every shape as drawn, for flow/block_lef.py
read_db $::env(BLOCK_ODB)
write_abstract_lef -bloat_factor 0 $::env(BLOCK_SHAPES)

source [file dirname [file normalize [info script]]]/port_list.tcl
write_port_list $::env(BLOCK_PORTS)
