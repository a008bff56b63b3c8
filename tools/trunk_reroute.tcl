# Clock trunk ECO, a rerouting round: reads the routed layout in which
# scripts/trunk_fix.py (rip mode) rewrote the trunks, takes up the wires of
# the other nets that it named as lying in the trunks' way, and routes those
# nets again, with the trunk nets held (dont_touch), without timing. The
# session's incremental routing takes the fill cells out, so they are placed
# again before the layout is written. Fails on a net that is not found, on
# any violation or wiring fault left, and on a changed count of cells.
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}
proc read_names {path} {
  set stream [open $path]
  set names {}
  foreach line [split [read $stream] "\n"] {
    if {$line ne ""} {
      lappend names [lindex [split $line "\t"] 0]
    }
  }
  close $stream
  return $names
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
if {[catch {read_def $::env(TRUNK_REROUTE_DEF)} message]} {
  fail "layout $::env(TRUNK_REROUTE_DEF) not read: $message"
}
set_thread_count $::env(TRUNK_ECO_THREADS)
set block [ord::get_db_block]
# Cells other than fill and antenna diodes, and the area of fill and
# diodes: the rows' gaps do not change, though the same gap may be filled by
# other fill cells, and global routing may put a diode into one
proc cell_census { } {
  set cells 0
  set fill 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [lsearch -exact $::env(FILL_CELLS) [$master getName]] >= 0
         || [$master getType] eq "CORE_ANTENNACELL" } {
      incr fill [expr { [$master getWidth] * [$master getHeight] }]
    } else {
      incr cells
    }
  }
  return [list $cells $fill]
}
set before [cell_census]

# The flow's routing layers, and the trunks' Metal4 and Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set rerouted {}
foreach name [read_names $::env(TRUNK_REROUTE_NETS)] {
  dict set rerouted $name 1
}
# A trunk named for rerouting keeps its layers and rule, and is not held
set held 0
foreach name [read_names $::env(TRUNK_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no trunk net $name" }
  set_net_routing -layers Metal4-Metal5 [get_nets $name]
  if {[dict exists $rerouted $name]} continue
  $net setDoNotTouch 1
  incr held
}
if {$held == 0} { fail "no trunk net in $::env(TRUNK_NETS)" }

# Keep-outs around the power grid's Metal5 shapes, as in the first routing
if {[info exists ::env(GRID_KEEPOUT)] && $::env(GRID_KEEPOUT) > 0} {
  source $::env(GRID_KEEPOUTS_TCL)
  reserve_grid_keepouts $::env(GRID_KEEPOUT)
}

follow_edits
set taken 0
foreach name [read_names $::env(TRUNK_REROUTE_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no net $name to route again" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
set result [follow_edits -detailed -route_args {-no_timing}]
global_route -end_incremental
if {[llength [info procs release_grid_keepouts]]} {
  release_grid_keepouts
}
puts "trunk reroute: $held trunk nets held, $taken nets routed again: $result"
if {![dict exists $result violations] || [dict get $result violations] != 0} {
  fail "routing left violations: $result"
}

filler_placement $::env(FILL_CELLS)
# The supply pins of the new fill cells, as the flow's grid connects them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set after [cell_census]
set faults [check_wiring]
puts "trunk reroute: cells and fill area $before before, $after after; $faults wiring fault(s)"
if {$after ne $before} { fail "the cells or the fill changed (cells and fill area $before before, $after after)" }
if {$faults} { fail "rerouting left wiring faults" }
write_def $::env(TRUNK_REROUTE_OUTPUT)
exit 0
