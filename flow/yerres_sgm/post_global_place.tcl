# pixel ports unbuffered
# A pixel port drives its partition's own input buffer right below it. A
# port buffer would have to sit in a channel, and both of its wires would
# then cross the partition.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match pix* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
puts "pixel port buffers removed: [llength $port_buffers]"
if {[llength $port_buffers]} {
  remove_buffers {*}$port_buffers
}
