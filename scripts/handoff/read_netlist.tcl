# A hand-off netlist linked on the kit's cells, with parasitics and
# constraints read onto it

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design pujili_ldpc

# Instances against the routed database
set file [open $::env(INSTANCES)]
while { [gets $file line] >= 0 } {
  lassign $line key count
  set expected($key) $count
}
close $file
set want [expr { $::env(KIND) eq "physical" ? $expected(all) : $expected(all) - $expected(physical) }]
set have [llength [[ord::get_db_block] getInsts]]
if { $have != $want } { fail "$::env(NETLIST): $have instances, the layout has $want of this kind" }
puts "netlist $::env(KIND): $have instances, as in the layout"

if { $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
  with_output_to_variable annotation { report_parasitic_annotation }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> bare] } {
    fail "no annotation report: $annotation"
  }
  puts "parasitics $::env(SPEF): $bare drivers without parasitics"
}

# Warnings of the constraints mean an object that the netlist lacks
puts "constraints begin"
read_sdc $::env(SDC)
puts "constraints end"
set clocks [lmap clock [all_clocks] { get_name $clock }]
if { [llength $clocks] != 2 } { fail "$::env(SDC) gives clocks $clocks" }
puts "constraints $::env(SDC): clocks $clocks"
puts "PASS: $::env(NETLIST) read back"
