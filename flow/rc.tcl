# wire and via parasitics for estimates and extraction
# The platform's layer values stand; its via resistances are a tenth of
# those in the kit's technology LEF (2 against 20 ohm a cut on Via1 to
# Via4). Extraction takes the cut resistance from the database, and
# sign-off's extraction takes the LEF's, so the LEF's values are set
# here: with the platform's, a routed partition read 0.47 ns better at
# the slow corner than at sign-off.
if {[info exists ::env(PLATFORM_DIR)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
}
