# parasitics of the routed database, for the timing ECO
# Extracted in a session of its own: the ECO then reads them without
# extracting in its own session, which would drop the router's patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef

# one copy a corner
# Sign-off scales the wires' capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one (the C_UNIT of its parasitics); without the same
# scale the ECO read a partition 0.46 ns better than sign-off did. The
# copies differ from the extraction only in that unit.
set source [open $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "eco_extract: no capacitance unit of 1 PF in the extracted parasitics"
  }
  set target [open $::env(RESULTS_DIR)/$::env(ECO_INPUT)_$corner.spef w]
  puts -nonewline $target $scaled
  close $target
}
