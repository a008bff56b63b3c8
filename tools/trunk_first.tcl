# Clock trunks routed first in detailed routing, so that they take the
# tracks over their pins, and stack their vias there, before the signal nets
# fill them. Without timing (-no_timing) the router keeps first nets to
# their guides' layers and clear of neighbours, where with timing it chooses
# their layers and spacing by slack; signal nets are then routed without
# timing too, which cost the routed ECO 0.01 to 0.02 ns of setup in the
# trunk attempts (runs/route_07_trunk_attempts.rst). The other arguments
# are the flow's own.
source $::env(CLOCK_TRUNKS_TCL)
set trunk_names {}
foreach net [clock_trunk_nets] {
  lappend trunk_names [$net getName]
}
set ::env(DETAILED_ROUTE_ARGS) [list -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -first_nets $trunk_names -no_timing]
puts "clock trunks routed first: [llength $trunk_names]"

# Keep-outs around the power grid's Metal5 shapes (GRID_KEEPOUT um)
if { [info exists ::env(GRID_KEEPOUT)] && $::env(GRID_KEEPOUT) > 0 } {
  source $::env(GRID_KEEPOUTS_TCL)
  reserve_grid_keepouts $::env(GRID_KEEPOUT)
}
