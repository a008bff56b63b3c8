# Clock trunk ECO, last part: reads the routed layout with the routes that
# scripts/trunk_fix.py rewrote, and saves it as the step's database only if
# the router's own rule check and wiring check find nothing in it.
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
if {[catch {read_def $::env(TRUNK_ECO_DEF)} message]} {
  fail "layout $::env(TRUNK_ECO_DEF) not read: $message"
}
set_thread_count $::env(TRUNK_ECO_THREADS)
file delete -force $::env(TRUNK_ECO_DRC)
detailed_route -check_only -output_drc $::env(TRUNK_ECO_DRC)
if {![file exists $::env(TRUNK_ECO_DRC)]} { fail "no rule check report $::env(TRUNK_ECO_DRC)" }
set stream [open $::env(TRUNK_ECO_DRC)]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
set faults [check_wiring]
puts "trunk ECO layout: $violations rule violation(s), $faults wiring fault(s)"
if {$violations || $faults} { fail "the trunk ECO left faults in the layout" }
write_db $::env(TRUNK_ECO_OUTPUT)
exit 0
