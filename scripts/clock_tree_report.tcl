# Clock tree of the routed layout at one mode and corner: insertion delay, skew and slew

set max_insertion [expr {[info exists ::env(MAX_INSERTION)] ? $::env(MAX_INSERTION) : 3.0}]
set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 0.6}]
set max_slew [expr {[info exists ::env(MAX_CLOCK_SLEW)] ? $::env(MAX_CLOCK_SLEW) : 0.45}]
set worst_count 10

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Layout, one corner and parasitics
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)

# Parasitics
# Sign-off's extraction of the corner is read where it was written after the
# layout, since the skew margin is a few ps and the flow's extraction differs
# from it by about that much. An older one belongs to an earlier layout.
set signoff_spef [expr {[info exists ::env(SIGNOFF_SPEF)] ? $::env(SIGNOFF_SPEF) : ""}]
if {$signoff_spef eq ""} {
  set why "no sign-off extraction is named for the corner"
} elseif {![file readable $signoff_spef]} {
  set why "sign-off wrote no $signoff_spef"
} elseif {[file mtime $signoff_spef] <= [file mtime $::env(DEF)]} {
  set why "sign-off's $signoff_spef is older than the layout"
} else {
  set why ""
}
if {$why eq ""} {
  set spef $signoff_spef
  set spef_reason "sign-off's extraction, newer than the layout"
} else {
  if {$::env(SPEF) eq "" || ![file readable $::env(SPEF)]} {
    fail "no parasitics: $why, and the flow's SPEF '$::env(SPEF)' is not readable"
  }
  set spef $::env(SPEF)
  set spef_reason "the flow's extraction, because $why"
}
read_spef $spef

# The tree is reported without the derates of the SDC, which belong to the
# end-of-life timing.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# Kind of a cell on the clock network
proc network_kind {instance} {
  set cell [get_lib_cells -quiet -of_objects $instance]
  if {$cell eq ""} { return "unknown" }
  foreach {property kind} {is_buffer buffer is_inverter inverter is_clock_gate gate} {
    if {[get_property $cell $property]} { return $kind }
  }
  return "cell"
}

# Walk from the clock's source down to the registers and macros. The pins of
# cells with a clock output (buffers, inverters, gates, muxes) are taken as
# network pins, and any other load of a clock net as a sink or a stray load.
proc clock_network {clock} {
  set network {}
  set drivers {}
  set front [get_property $clock sources]
  foreach source $front { dict set ::branch_of [get_full_name $source] "ungated" }
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      set name [get_full_name $driver]
      if {[dict exists $network $name]} continue
      set branch [dict get $::branch_of $name]
      set port [get_ports -quiet $name]
      if {$port ne ""} {
        dict set network $name [list $driver port]
        set net [get_nets -quiet -of_objects $port]
      } else {
        dict set network $name [list $driver [network_kind [get_cells -of_objects $driver]]]
        set net [get_nets -quiet -of_objects $driver]
      }
      if {$net eq ""} continue
      lappend drivers $name
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_cells -of_objects $load]
        set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
        set clocked {}
        foreach output $outputs {
          if {[sta::is_clock $output]} { lappend clocked $output }
        }
        set kind [network_kind $instance]
        set cell_name [get_full_name $instance]
        if {[llength $clocked]} {
          dict set network [get_full_name $load] [list $load $kind]
          # Branch of what lies below: the nearest clock gate, or the capture
          # delay buffer of an SRAM read port
          if {$kind eq "gate"} {
            set below "gate $cell_name"
          } elseif {[string match read_capture_eco_*_buffer $cell_name]} {
            set below "capture delay $cell_name"
          } else {
            set below $branch
          }
          foreach output $clocked { dict set ::branch_of [get_full_name $output] $below }
          lappend next {*}$clocked
        } else {
          dict set network [get_full_name $load] [list $load load]
        }
        dict set ::sink_branch [get_full_name $load] $branch
        dict set ::sink_driver [get_full_name $load] $name
      }
    }
    set front $next
  }
  return [list $network $drivers]
}

# Latency of one clock edge at a pin, late arrival less the edge's time
proc sink_latency {pin clock edge_mark edge_time} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set latency ""
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark rise_early rise_late fall_early fall_late]} continue
    if {$name ne $clock || $mark ne $edge_mark} continue
    foreach late [list $rise_late $fall_late] {
      if {[string is double -strict $late]} {
        set value [expr {$late - $edge_time}]
        if {$latency eq "" || $value > $latency} { set latency $value }
      }
    }
  }
  return $latency
}

set mode $::env(MODE)
set corner $::env(CORNER)
set failures {}
set clocks [all_clocks]
if {![llength $clocks]} { fail "no clock in $::env(SDC)" }

puts "Clock tree, mode $mode, corner $corner"
puts "layout $::env(DEF)"
puts "parasitics: $spef ($spef_reason)"
puts "limits: insertion $max_insertion ns, skew $max_skew ns, clock slew $max_slew ns"

# Parasitics of the clock nets
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set word [string map {\\ ""} [string trim $line]]
  if {$word ne "" && ![string match "Found *" $word]} { dict set unannotated $word 1 }
}

set summary {}
foreach clock $clocks {
  set clock_name [get_name $clock]
  lassign [clock_network $clock] network drivers

  set missing 0
  foreach driver $drivers {
    if {[dict exists $unannotated $driver]} { incr missing }
  }
  if {![llength $drivers]} { lappend failures "$clock_name: no clock net found" }
  if {$missing} { lappend failures "$clock_name: $missing clock net driver(s) without parasitics" }

  # Sinks: register and macro clock pins, by the clock edge that triggers them
  set waveform [$clock waveform]
  set edges [list rise ^ [sta::time_sta_ui [lindex $waveform 0]] fall v [sta::time_sta_ui [lindex $waveform 1]]]
  set latencies {}
  foreach {edge mark time} $edges {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set latency [sink_latency $pin $clock_name $mark $time]
      if {$latency eq ""} {
        lappend failures "$clock_name: no arrival at [get_full_name $pin]"
        continue
      }
      set name [get_full_name $pin]
      dict set latencies $name $latency
      if {[dict exists $network $name]} { dict set network $name [list $pin sink] }
    }
  }
  if {![dict size $latencies]} {
    lappend failures "$clock_name: no sinks"
    lappend summary [list $clock_name 0 - - - - - [dict size $network]]
    continue
  }

  # Skew is taken over every sink. The SRAM clock pins are tapped early on
  # purpose, for their read paths, and that offset must fit in the limit too;
  # the skew among the registers alone is printed beside it.
  set ranked [lsort -real -stride 2 -index 1 $latencies]
  lassign [lrange $ranked end-1 end] latest_pin latest
  lassign [lrange $ranked 0 1] earliest_sink_pin earliest_sink
  set registers {}
  set macros {}
  dict for {name latency} $latencies {
    set cell [get_cells -of_objects [get_pins $name]]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      dict set macros $name $latency
    } else {
      dict set registers $name $latency
    }
  }
  if {![dict size $registers]} {
    lappend failures "$clock_name: no register sinks"
    continue
  }
  set ranked [lsort -real -stride 2 -index 1 $registers]
  lassign [lrange $ranked 0 1] earliest_pin earliest
  lassign [lrange $ranked end-1 end] latest_register_pin latest_register
  set register_skew [expr {$latest_register - $earliest}]
  set skew [expr {$latest - $earliest_sink}]

  set slews {}
  dict for {name entry} $network {
    lassign $entry pin kind
    set slew [get_property $pin slew_max]
    lappend slews [list $name $kind $slew]
  }
  set slews [lsort -real -decreasing -index 2 $slews]
  set worst_slew [lindex $slews 0 2]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 2] > $max_slew} { incr over }
  }

  if {$latest > $max_insertion} { lappend failures [format "%s: insertion delay %.3f ns over %.3f" $clock_name $latest $max_insertion] }
  if {$skew > $max_skew} { lappend failures [format "%s: skew %.3f ns over %.3f" $clock_name $skew $max_skew] }
  if {$over} { lappend failures [format "%s: %d clock pin(s) with slew over %.3f ns, worst %.3f" $clock_name $over $max_slew $worst_slew] }
  lappend summary [list $clock_name [dict size $latencies] $earliest_sink $latest $skew $worst_slew $over [dict size $network]]

  puts "\n== $clock_name, $mode, $corner"
  puts [format "latest sink    %8.3f ns  %s" $latest $latest_pin]
  puts [format "earliest sink  %8.3f ns  %s" $earliest_sink $earliest_sink_pin]
  puts [format "earliest register %5.3f ns  %s" $earliest $earliest_pin]
  puts [format "skew over the registers alone %.3f ns" $register_skew]
  if {[dict size $macros]} {
    set ranked_macros [lsort -real -stride 2 -index 1 $macros]
    puts [format "SRAM clock pins %d, from %.3f to %.3f ns" [dict size $macros] \
      [lindex $ranked_macros 1] [lindex $ranked_macros end]]
  }
  # Sinks by group: the SRAM clock pins and read select registers lead on
  # purpose, capture registers behind a delay buffer lag on purpose, and the
  # other registers hang below a clock gate or not
  set groups {}
  set by_branch {}
  set rows {}
  dict for {name latency} $latencies {
    set branch [expr {[dict exists $::sink_branch $name] ? [dict get $::sink_branch $name] : "unknown"}]
    if {[dict exists $macros $name]} {
      set group "SRAM clock pin"
    } elseif {[string match "capture delay *" $branch]} {
      set group "capture-delayed register"
    } elseif {[string match "*read_select_q*" $name]} {
      set group "read select register"
    } elseif {[string match "gate *" $branch]} {
      set group "gated register"
    } else {
      set group "ungated register"
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 $latency $latency]
    }
    lassign [dict get $groups $group] count low high
    dict set groups $group [list [incr count] [expr {min($low, $latency)}] [expr {max($high, $latency)}]]
    if {![dict exists $by_branch $branch] || [dict get $by_branch $branch] < $latency} {
      dict set by_branch $branch $latency
    }
    set driver [expr {[dict exists $::sink_driver $name] ? [dict get $::sink_driver $name] : "-"}]
    lappend rows [list $name $latency $group $branch $driver]
  }
  puts "sinks by group:"
  puts [format "  %-26s %6s %9s %9s %7s" group sinks earliest latest spread]
  foreach group {"SRAM clock pin" "read select register" "capture-delayed register" "gated register" "ungated register"} {
    if {![dict exists $groups $group]} continue
    lassign [dict get $groups $group] count low high
    puts [format "  %-26s %6d %9.3f %9.3f %7.3f" $group $count $low $high [expr {$high - $low}]]
  }
  set rows [lsort -real -index 1 $rows]
  foreach {title part} [list "earliest" [lrange $rows 0 [expr {$worst_count - 1}]] \
                            "latest" [lreverse [lrange $rows end-[expr {$worst_count - 1}] end]]] {
    puts "the $worst_count $title sinks (latency ns, group, branch, driver of the leaf):"
    foreach row $part {
      lassign $row name latency group branch driver
      puts [format "  %8.3f  %-26s %s  (%s, from %s)" $latency $group $name $branch $driver]
    }
  }
  puts "branches with the latest sinks:"
  # Reversed, each pair reads latency first
  foreach {latency branch} [lrange [lreverse [lsort -real -stride 2 -index 1 $by_branch]] 0 [expr {2 * $worst_count - 1}]] {
    puts [format "  %8.3f  %s" $latency $branch]
  }

  set kinds {}
  set worst_by_kind {}
  foreach entry $slews {
    set kind [lindex $entry 1]
    if {![dict exists $kinds $kind]} { lappend worst_by_kind $entry }
    dict incr kinds $kind
  }
  puts "network pins: [join [lmap {kind count} $kinds { list $kind $count }] {, }]"
  puts "worst slew of each kind of pin, then the $worst_count worst:"
  puts [format "  %-9s %8s  %s" kind "slew ns" pin]
  foreach entry [concat $worst_by_kind [list {}] [lrange $slews 0 [expr {$worst_count - 1}]]] {
    if {![llength $entry]} {
      puts ""
      continue
    }
    lassign $entry name kind slew
    puts [format "  %-9s %8.3f  %s" $kind $slew $name]
  }
}

# Table of the mode and corner
puts "\n== Summary, mode $mode, corner $corner (ns)"
set row "%-10s %7s %9s %9s %7s %9s %9s %9s"
puts [format $row clock sinks earliest insertion skew "max slew" "slew over" "net pins"]
foreach entry $summary {
  lassign $entry clock_name count earliest latest skew worst_slew over pins
  if {$count == 0} {
    puts [format $row $clock_name 0 - - - - - $pins]
  } else {
    puts [format $row $clock_name $count [format %.3f $earliest] [format %.3f $latest] [format %.3f $skew] \
      [format %.3f $worst_slew] $over $pins]
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
puts "PASS: mode $mode, corner $corner"
exit 0
