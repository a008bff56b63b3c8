# The block's abstract and Liberty models, read back as one instance in a
# small design of their own

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)
set master [[ord::get_db] findMaster pujili_ldpc]
if { $master eq "NULL" } { fail "$::env(ABSTRACT) has no macro pujili_ldpc" }
if { [$master getType] ne "BLOCK" } { fail "pujili_ldpc is of class [$master getType], not BLOCK" }

# Ports of the abstract, buses gathered for the wrapper
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if { [$mterm getSigType] in {POWER GROUND} } {
    lappend supplies $name
    continue
  }
  lappend signals $name
  set port_direction([regsub {\[\d+\]$} $name ""]) [string tolower [$mterm getIoType]]
}
if { [lsort $supplies] ne {VDD VSS} } { fail "supply pins of the abstract: $supplies" }
puts "abstract: [llength $signals] signal pins, supplies $supplies"

set widths {}
foreach name $signals {
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
    dict set widths $base [expr { max([dict exists $widths $base] ? [dict get $widths $base] : 0, $bit + 1) }]
  } else {
    dict set widths $name 0
  }
}

# Wrapper with one instance of the block
set wrapper $::env(WORK)/handoff_top.v
set file [open $wrapper w]
puts $file "// written by scripts/handoff/read_back.tcl"
puts $file "module handoff_top ("
puts $file "  [join [dict keys $widths] ",\n  "]"
puts $file ");"
dict for {base width} $widths {
  set range [expr { $width ? "\[[expr { $width - 1 }]:0\] " : "" }]
  puts $file "  $port_direction($base) $range$base;"
}
puts $file "  pujili_ldpc u_block ("
puts $file "    [join [lmap base [dict keys $widths] { format ".%s(%s)" $base $base }] ",\n    "]"
puts $file "  );"
puts $file "endmodule"
close $file

define_corners slow fast
read_liberty -corner slow $::env(SLOW_MODEL)
read_liberty -corner fast $::env(FAST_MODEL)
read_verilog $wrapper
link_design handoff_top

# The same pins in the abstract and in each model
foreach library {pujili_ldpc_slow pujili_ldpc_fast} {
  set cell [get_lib_cells -quiet $library/pujili_ldpc]
  if { $cell eq "" } { fail "no cell pujili_ldpc in library $library" }
  set model_pins [lsort [lmap pin [get_lib_pins $library/pujili_ldpc/*] { get_name $pin }]]
  set only_model {}
  foreach name $model_pins {
    if { $name ni $signals } { lappend only_model $name }
  }
  set only_abstract {}
  foreach name $signals {
    if { $name ni $model_pins } { lappend only_abstract $name }
  }
  if { [llength $only_model] || [llength $only_abstract] } {
    fail "$library against the abstract: only in the model [lrange $only_model 0 9], only in the abstract [lrange $only_abstract 0 9]"
  }
}
set unlinked {}
foreach name $signals {
  if { [get_pins -quiet u_block/$name] eq "" } { lappend unlinked $name }
}
if { [llength $unlinked] } { fail "wrapper pins not linked: [lrange $unlinked 0 9]" }
puts "models: both corners' cells have exactly the abstract's [llength $signals] signal pins"

# Port budgets on the wrapper, moved onto the clock ports by the slow corner's
# mean arrival: an input arrives that much later, and an output is captured
# that much later.
set file [open $::env(ARRIVALS)]
while { [gets $file line] >= 0 } {
  lassign $line clock mean
  set arrival($clock) $mean
}
close $file
set file [open $::env(BUDGETS)]
while { [gets $file line] >= 0 } {
  set words [split $line]
  switch -- [lindex $words 0] {
    limit {
      if { [lindex $words 1] eq "load" } { set_load [lindex $words 2] [all_outputs] }
    }
    clock {
      lassign $words - name port period setup hold
      create_clock -name $name -period $period [get_ports $port]
      set_clock_uncertainty -setup $setup [get_clocks $name]
      set_clock_uncertainty -hold $hold [get_clocks $name]
    }
    port {
      lassign $words - port direction clock maximum minimum
      set shift [expr { $direction eq "input" ? $arrival($clock) : -$arrival($clock) }]
      set_${direction}_delay -clock $clock -max [expr { $maximum + $shift }] [get_ports $port]
      set_${direction}_delay -clock $clock -min [expr { $minimum + $shift }] [get_ports $port]
    }
  }
}
close $file

# Paths through the model's arcs at each corner. The clocks are propagated,
# as in the chip: with ideal clocks the timer takes the model's clock tree
# delay off the register side.
set_propagated_clock [all_clocks]
# Slack counts only at the slow corner, whose arrivals moved the budgets.
foreach corner {slow fast} {
  foreach side {max min} {
    set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1000]
    if { ![llength $paths] } { fail "no $side path through the model at the $corner corner" }
    set line "read back $corner $side: [llength $paths] port paths"
    if { $corner eq "slow" } {
      set worst [lindex [lsort -real [lmap path $paths { get_property $path slack }]] 0]
      append line [format ", worst slack against the budgets %.3f ns" $worst]
    }
    puts $line
  }
}
puts "PASS: abstract and models read back"
