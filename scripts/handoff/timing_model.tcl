# Liberty model of the routed block at one corner, and the clock arrivals that
# the port budgets count from

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
# The mode's constraints, with the clock ports left undriven, since the
# chip's own tree drives these pins: a driving cell there would add its
# delay to the clock arrivals that the hand-off SDC counts from, while the
# model's arcs start at the pin
set text [read [set file [open $::env(SDC)]]]
close $file
set driven {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]}
if { [string first $driven $text] < 0 } {
  puts "FAIL: no '$driven' in $::env(SDC)"
  exit 1
}
set sdc [file rootname $::env(ARRIVALS)]_model.sdc
set file [open $sdc w]
puts -nonewline $file [string map [list $driven {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]}] $text]
close $file

read_db $::env(DATABASE)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts "clock port [get_full_name $source]: no driving cell"
  }
}

set corner $::env(CORNER)
if { $::env(MODEL) ne "" } {
  write_timing_model -library_name pujili_ldpc_$corner -cell_name pujili_ldpc $::env(MODEL)
  exec sed -i "s|^  comment : \"\";|  comment : \"written by scripts/handoff/timing_model.tcl, $corner corner, [file tail $::env(SDC)]\";|" $::env(MODEL)
  # the tool's stamp stays out of the view that is handed over
  exec sed -i "/generated-by:/d" $::env(MODEL)
}

# Mean arrival and reference register of each clock, in ns
set arrivals [open $::env(ARRIVALS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set reference [get_full_name [lindex $words [expr { [lsearch $words -reference_pin] + 1 }]]]
  set mean [mean_clock_arrival $name]
  puts $arrivals "$name $mean $reference"
  puts "clock $name: mean arrival [format %.3f $mean] ns, reference pin $reference"
}
close $arrivals
