# pixel port buffers
# Each pixel port's buffer stands in the two rows of the north strip, right
# above its partition's pin, between the port and the partition's pin.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match pix* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr port_buffers
    }
  }
}
puts "pixel port buffers: $port_buffers"
set pixel_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] pix*]]
if {$port_buffers != $pixel_ports} {
  utl::error FLW 5 "pixel ports: $pixel_ports ports, $port_buffers port buffers"
}

# antenna diodes at the partitions' edges
# They go in before detailed placement, which finds them sites beside their
# pins among the other cells. Added to a legal placement with every other
# cell held, a quarter landed 20 to 126 um away, and their wire cost the
# partitions' output paths up to 0.9 ns of setup.
source $::env(FLOW_DIR)/yerres_sgm/edge_diodes.tcl
edge_diodes
