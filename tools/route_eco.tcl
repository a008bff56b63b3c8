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

# Where some ends cannot meet the margin, the others are still repaired
set_opt_config -close_reachable 1

remove_fillers

# Sign-off's fast corner read up to 0.22 ns less hold than this extraction on
# the first whole run, between the lanes' plain and gated registers, and its
# slow corner up to 1.26 ns of slew where the flow read under 0.9 ns, so both
# are repaired with margin.
set_max_transition 0.75 [current_design]
repair_routed_timing -setup_margin 0.1 -hold_margin 0.2 -all_gains \
  -extract_args [list -ext_model_file $::env(ECO_RCX_RULES) -exact]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Figures from a whole extraction, not the repair's working parasitics
extract_parasitics -for_timing -ext_model_file $::env(ECO_RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(ECO_OUTPUT)
