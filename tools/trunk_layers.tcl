# Clock trunks on Metal4 and Metal5 in global routing, net by net. The
# router's clock layer range leaves out every net that also reaches a
# register or macro clock pin, and those trunks ran partly on Metal2 and
# Metal3.
source $::env(CLOCK_TRUNKS_TCL)
set trunk_nets {}
foreach net [clock_trunk_nets] {
  lappend trunk_nets [get_nets [$net getName]]
}
set_net_routing -layers Metal4-Metal5 $trunk_nets
puts "clock trunks held to Metal4 and Metal5: [llength $trunk_nets]"
