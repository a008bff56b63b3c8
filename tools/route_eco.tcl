# Timing repair on the routed layout, as an ECO: the fillers come out, the
# repair rounds reroute and extract what they change, and the rows are
# filled again. Extraction uses the rules with sign-off's slow-corner
# capacitance (ECO_RCX_RULES).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min
report_tns

# SRAM read clocks on the routed tree. The lead set before routing does not
# survive it everywhere, so a read port whose data misses 0.05 ns of slack
# gets its clock earlier in up to four rounds, and each round is routed and
# extracted at once. Arrivals here carry the tree's late derate of about 1.1,
# so a window of 0.6 ns keeps the pin within about 0.55 ns of the latest
# register in the clock tree report, which reads the tree without derates.
source $::env(CLOCK_TAPS_TCL)
source $::env(READ_CLOCK_ECO_TCL)
set eco_extraction [list -ext_model_file $::env(ECO_RCX_RULES) -exact]
extract_parasitics -for_timing {*}$eco_extraction
report_read_clock_leads
follow_edits
for { set round 1 } { $round <= 4 } { incr round } {
  if { [raise_short_read_clocks 0.05 0.6] == 0 } {
    break
  }
  # Nets that now drive a capture delay buffer are trunks: Metal4 and
  # Metal5, as the flow holds every trunk in routing
  foreach name $::read_capture_trunks {
    set_net_routing -layers Metal4-Metal5 [get_nets $name]
  }
  puts "read clocks, round $round: [follow_edits -detailed -extract_args $eco_extraction]"
  report_read_clock_leads
}
puts "nets made trunks by capture delay buffers: [llength $::read_capture_trunks]"
# Skew at the late end: larger leaf drivers for the latest registers
if { [info exists ::env(SKEW_TRIM_WINDOW)] } {
  for { set round 1 } { $round <= 2 } { incr round } {
    if { [trim_latest_leaves $::env(SKEW_TRIM_WINDOW)] == 0 } {
      break
    }
    puts "latest leaves, round $round: [follow_edits -detailed -extract_args $eco_extraction]"
    report_read_clock_leads
  }
}
global_route -end_incremental

# Where some ends cannot meet the margin, the others are still repaired
set_opt_config -close_reachable 1

remove_fillers

# Sign-off's fast corner read up to 0.22 ns less hold than this extraction on
# the first whole run, between the lanes' plain and gated registers, and its
# slow corner up to 1.26 ns of slew where the flow read under 0.9 ns, so both
# are repaired with margin.
set_max_transition 0.75 [current_design]
repair_routed_timing -setup_margin 0.1 -hold_margin 0.2 -all_gains -extract_args $eco_extraction
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Read data slack of each SRAM after the repair
extract_parasitics -for_timing {*}$eco_extraction
report_read_clock_leads

# Figures from a whole extraction, not the repair's working parasitics
extract_parasitics -for_timing -ext_model_file $::env(ECO_RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(ECO_OUTPUT)

# Figures for the routed slack check, in ns
set slack_report [open $::env(ECO_SLACK_REPORT) w]
puts $slack_report "# Worst slack of the routed layout after its timing ECO, ns"
puts $slack_report [format "routed-setup %.4f" [sta::worst_slack -max]]
puts $slack_report [format "routed-hold %.4f" [sta::worst_slack -min]]
puts $slack_report [format "routed-tns %.4f" [sta::total_negative_slack -max]]
close $slack_report
