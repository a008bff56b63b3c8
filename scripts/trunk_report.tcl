# Clock trunk nets of the routed layout, for scripts/trunk_segments.py

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Layout, and the clocks of the mode
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[catch {read_def $::env(DEF)} message]} {
  fail "layout $::env(DEF) not read: $message"
}
read_sdc $::env(SDC)
if {![llength [all_clocks]]} { fail "no clock in $::env(SDC)" }

# Trunk nets: clock nets with a buffer, inverter, gate or mux among their
# loads. Nets that reach registers and macros alone are leaves.
set trunks {}
foreach clock [all_clocks] {
  set front [get_property $clock sources]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      set name [get_full_name $driver]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set port [get_ports -quiet $name]
      set net [get_nets -quiet -of_objects [expr {$port ne "" ? $port : $driver}]]
      if {$net eq ""} continue
      set clock_loads 0
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set clocked 0
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            lappend next $output
            set clocked 1
          }
        }
        incr clock_loads $clocked
      }
      if {$clock_loads} {
        dict set trunks [get_full_name $net] [list [get_name $clock] $name $clock_loads $net]
      }
    }
    set front $next
  }
}
if {![dict size $trunks]} { fail "no clock trunk found" }

# Trunk nets for the segment check, named as in the layout
set dump [open $::env(TRUNK_NETS) w]
set counts {}
dict for {name entry} $trunks {
  lassign $entry clock_name driver clock_loads sta_net
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL"} { fail "trunk net $name not in the layout" }
  puts $dump [join [list [$net getName] $clock_name $driver $clock_loads] "\t"]
  dict incr counts $clock_name
}
close $dump
puts "trunk nets: [dict size $trunks] ([join [lmap {clock count} $counts { format "%s %d" $clock $count }] ", "])"
exit 0
