# legalizing across a partition
# A buffer that lands on a partition goes to the nearest channel, up to
# 830 um away. The legalizer's default reach is 500 sites.
if {[info commands detailed_placement_near] eq ""} {
  rename detailed_placement detailed_placement_near
  proc detailed_placement {args} {
    detailed_placement_near -max_displacement {2000 300} {*}$args
  }
}

# no buffer removal in the routed ECOs
# Removing a buffer joins its two nets' global routes, and a route stored
# before the clock ECO moved cells may no longer reach the buffer's pin:
# repair_timing then stops (GRT-0703).
if {[info exists ::env(ECO_INPUT)] && [info commands repair_timing_joining] eq ""} {
  rename repair_timing repair_timing_joining
  proc repair_timing {args} {
    repair_timing_joining -skip_buffer_removal {*}$args
  }
}
