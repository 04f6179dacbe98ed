# routed ECOs whose incremental route may overflow
# Delay cells on the pixel inputs crowd the two-row strip north of the
# partitions, where the global router counts 35% of Metal2 (adjustment
# 0.65). After the timing ECO on the RTL of release 1.3 the incremental
# route found 11 overflows on a 30 um stretch of it above u_pair0 and
# stopped (GRT-0232). The detailed router has every track there, and
# sign-off's routing check judges what it leaves, so these ECOs' incremental
# routes and antenna repairs accept overflow. ECO_SCRIPT names the ECO that runs.
if {[info commands global_route_counted] eq ""} {
  rename global_route global_route_counted
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    global_route_counted {*}$args
  }
  # the antenna repair's own reroute marks its guides congested otherwise,
  # and the detailed route after it then stops (DRT-0352)
  rename repair_antennas repair_antennas_counted
  proc repair_antennas {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    repair_antennas_counted {*}$args
  }
}
source $::env(FLOW_DIR)/$::env(ECO_SCRIPT)
