# planned layers of the bus nets, by laypnr's own set_net_routing; new buffers pass the range on
set nets_file [open $::env(BUS_NETS)]
set count 0
while {[gets $nets_file line] >= 0} {
  lassign $line range net
  lappend bus_nets($range) $net
  incr count
}
close $nets_file
if {$count == 0} {
  error "no bus nets in $::env(BUS_NETS)"
}

foreach range [array names bus_nets] {
  set_net_routing -layers $range $bus_nets($range)
  puts "bus plan: [llength $bus_nets($range)] nets held to $range"
}
