# Clock trunks routed first in detailed routing, so that they take the
# tracks over their pins, and stack their vias there, before the signal nets
# fill them. The other arguments are the flow's own.
source $::env(CLOCK_TRUNKS_TCL)
set trunk_names {}
foreach net [clock_trunk_nets] {
  lappend trunk_names [$net getName]
}
set ::env(DETAILED_ROUTE_ARGS) [list -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -first_nets $trunk_names]
puts "clock trunks routed first: [llength $trunk_names]"
