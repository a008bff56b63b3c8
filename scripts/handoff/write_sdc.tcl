# Standalone constraints of one mode for integration, and its port budgets

lassign $argv source_sdc mode pins_file slow_arrivals fast_arrivals out_sdc out_budgets
if { $out_budgets eq "" } {
  puts stderr "usage: tclsh write_sdc.tcl SDC MODE PINS ARRIVALS_SLOW ARRIVALS_FAST OUT_SDC OUT_BUDGETS"
  exit 2
}

proc fail { message } {
  puts stderr "FAIL: $message"
  exit 1
}

proc read_lines { path } {
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  return $lines
}

# Signal ports of the layout
set ports {}
foreach line [read_lines $pins_file] {
  lassign $line name type
  if { $type eq "SIGNAL" && $name ni $ports } { lappend ports $name }
}
if { ![llength $ports] } { fail "no signal port in $pins_file" }

# Clock arrivals: the slow corner names the reference registers
foreach {corner path} [list slow $slow_arrivals fast $fast_arrivals] {
  foreach line [read_lines $path] {
    lassign $line clock mean pin
    if { $pin eq "" } { fail "$path: bad line '$line'" }
    set arrival($corner,$clock) $mean
    if { $corner eq "slow" } { set reference($clock) $pin }
  }
}

# Objects are handles with the text that stands for them in the output
set objects 0
proc object { text {names {}} } {
  global object_text object_names objects
  incr objects
  set handle "@object$objects"
  set object_text($handle) $text
  set object_names($handle) $names
  return $handle
}

proc pattern_match { pattern name } {
  string match [string map {[ \\[ ] \\]} $pattern] $name
}

proc port_object { patterns } {
  global ports
  set names {}
  foreach pattern $patterns {
    set found 0
    foreach name $ports {
      if { [pattern_match $pattern $name] } {
        lappend names $name
        incr found
      }
    }
    if { !$found } { fail "get_ports $pattern matches no port" }
  }
  object "\[get_ports {[join $patterns " "]}\]" $names
}

# Words of a command as text, handles replaced
proc command_text { words } {
  global object_text
  set text {}
  foreach word $words {
    if { [info exists object_text($word)] } {
      lappend text $object_text($word)
    } elseif { [regexp {^[-A-Za-z0-9_.]+$} $word] } {
      lappend text $word
    } else {
      lappend text "{$word}"
    }
  }
  join $text " "
}

# Budgets as the delays set them
proc record_delay { direction words } {
  global budgets object_names
  set clock ""
  set sides {max min}
  set value ""
  set targets {}
  for { set index 0 } { $index < [llength $words] } { incr index } {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [lindex $words [incr index]] }
      -reference_pin - -clock_fall - -add_delay - -network_latency_included - -source_latency_included {
        if { $word eq "-reference_pin" } { incr index }
      }
      -max { set sides max }
      -min { set sides min }
      -rise - -fall {}
      default {
        if { [info exists object_names($word)] } {
          set targets $object_names($word)
        } elseif { [string is double -strict $word] } {
          set value $word
        } else {
          fail "set_${direction}_delay: unexpected word $word"
        }
      }
    }
  }
  if { $clock eq "" || $value eq "" || ![llength $targets] } {
    fail "set_${direction}_delay needs a clock, a value and ports: $words"
  }
  foreach port $targets {
    foreach side $sides {
      dict set budgets $port [list $direction $clock] $side $value
    }
  }
}

set budgets {}
set clocks {}
set limits {}
set output {}
set emitted 0

# The commands of the constraints, evaluated in an interpreter of their own
set sdc [interp create]
$sdc eval { unset -nocomplain ::env(FLOW_SCAN_FREE) }
$sdc eval { set ::clock_tree_built 1 }

foreach command {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
                 set_clock_latency set_clock_transition set_clock_groups set_timing_derate
                 set_max_transition set_max_fanout set_max_capacitance set_case_analysis
                 set_driving_cell set_input_transition set_load set_input_delay set_output_delay
                 set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
                 group_path} {
  $sdc alias $command emit $command
}
proc emit { command args } {
  global output emitted clocks
  switch -- $command {
    set_input_delay { record_delay input $args }
    set_output_delay { record_delay output $args }
    create_clock {
      global object_names
      set name [lindex $args [expr { [lsearch -exact $args -name] + 1 }]]
      set period [lindex $args [expr { [lsearch -exact $args -period] + 1 }]]
      set source [lindex $object_names([lindex $args end]) 0]
      dict set clocks $name period $period
      dict set clocks $name port $source
    }
    set_max_transition {
      global limits
      set kind [expr { "-clock_path" in $args ? "clock_transition" : "data_transition" }]
      dict set limits $kind [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    }
    set_load {
      global limits
      dict set limits load [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    }
    set_clock_uncertainty {
      global object_text
      set kind [expr { "-hold" in $args ? "hold" : ("-setup" in $args ? "setup" : "both") }]
      set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
      set names [dict keys $clocks]
      regexp {^\[get_clocks \{(.*)\}\]$} $object_text([lindex $args end]) -> names
      foreach name $names {
        if { $kind in {setup both} } { dict set clocks $name setup_uncertainty $value }
        if { $kind in {hold both} } { dict set clocks $name hold_uncertainty $value }
      }
    }
  }
  lappend output [command_text [concat $command $args]]
  incr emitted
  return ""
}

foreach command {get_ports get_pins get_clocks get_cells get_nets all_inputs all_outputs all_clocks
                 current_design delete_from_list at_mean_arrival mean_clock_arrival source} {
  $sdc alias $command query $command
}
proc query { command args } {
  global ports reference object_text object_names source_sdc
  switch -- $command {
    get_ports {
      if { [llength $args] != 1 } { fail "get_ports with options: $args" }
      return [port_object [lindex $args 0]]
    }
    all_inputs {
      return [object {[all_inputs]}]
    }
    all_outputs {
      return [object {[all_outputs]}]
    }
    all_clocks {
      return [object {[all_clocks]}]
    }
    current_design {
      return [object {[current_design]}]
    }
    get_clocks - get_pins - get_cells - get_nets {
      return [object "\[$command {[lindex $args end]}\]"]
    }
    delete_from_list {
      lassign $args from taken
      set names {}
      foreach name $object_names($from) {
        if { $name ni $object_names($taken) } { lappend names $name }
      }
      if { ![llength $names] } { fail "delete_from_list leaves no port" }
      return [object "\[get_ports {[join [lsort -dictionary $names] " "]}\]" $names]
    }
    at_mean_arrival {
      set clock [lindex $args 0]
      if { ![info exists reference($clock)] } { fail "no clock arrival of $clock" }
      set pin [object "\[get_pins {$reference($clock)}\]"]
      return [list -clock $clock -reference_pin $pin]
    }
    mean_clock_arrival {
      fail "mean_clock_arrival gives a number of one layout and corner; use at_mean_arrival"
    }
    source {
      # The project's own helper files are read in; the machine's helper
      # defines at_mean_arrival, which the reference registers replace.
      set path [lindex $args end]
      if { [file pathtype $path] eq "relative" } {
        set path [file join [file dirname $source_sdc] $path]
      }
      if { [string match /opt/* $path] || [string match /usr/* $path] } {
        return ""
      }
      evaluate_file $path
      return ""
    }
  }
}

# Statements with the comments above them. A comment block stays pending over
# variables and sourced helpers, and goes out with the next command that
# writes a constraint. It also covers the commands of the same name that
# follow it up to a blank line.
# A command that writes nothing (a branch for another tool) takes its comment
# with it.
proc evaluate_file { path } {
  global sdc output emitted
  set pending {}
  set covered ""
  set statement ""
  set number 0
  foreach line [read_lines $path] {
    incr number
    if { $statement eq "" } {
      set trimmed [string trim $line]
      if { [string match "#*" $trimmed] } {
        lappend pending $trimmed
        continue
      }
      if { $trimmed eq "" } {
        set covered ""
        if { [llength $pending] && [lindex $pending end] ne "" } { lappend pending "" }
        continue
      }
      set first $number
    }
    append statement $line "\n"
    if { ![info complete $statement] } continue

    set before $emitted
    set mark [llength $output]
    if { [catch { $sdc eval $statement } message] } {
      fail "$path:$first: $message"
    }
    regexp {^\s*(\S+)} $statement -> word
    set written [expr { $emitted - $before }]
    if { $written } {
      set exception [regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_disable_timing|set_clock_groups|set_case_analysis)} [lindex $output $mark]]
      set comments [lsearch -all -inline -not -exact $pending ""]
      set name [lindex [split [lindex $output $mark]] 0]
      if { [llength $comments] } {
        set covered $name
      } elseif { $covered ne $name } {
        set covered ""
      }
      if { $exception && $covered eq "" } {
        fail "$path:$first: exception without a reason above it"
      }
      while { [llength $pending] && [lindex $pending end] eq "" } { set pending [lrange $pending 0 end-1] }
      set output [linsert $output $mark {*}$pending]
      set pending {}
    } elseif { $word ni {set source proc} } {
      set pending {}
    }
    set statement ""
  }
  if { $statement ne "" } { fail "$path: statement left open at the end" }
}

evaluate_file $source_sdc
if { ![dict size $clocks] } { fail "$source_sdc creates no clock" }
if { ![dict size $budgets] } { fail "$source_sdc sets no port delay" }

# Constraints, with blank lines before each comment block
set file [open $out_sdc w]
puts $file "# Pujili-LDPC constraints for integration, mode $mode"
puts $file "# written by scripts/handoff/write_sdc.tcl from $source_sdc"
puts $file "#"
puts $file "# Port budgets count from the clock arrival at a reference register, the one"
puts $file "# nearest the mean arrival of its clock at the slow corner of this layout."
puts $file "# Mean arrivals from the clock port (ns):"
foreach clock [lsort [array names reference]] {
  puts $file [format "#   %-9s slow %.3f, fast %.3f, reference %s" $clock $arrival(slow,$clock) $arrival(fast,$clock) $reference($clock)]
}
set previous ""
foreach line $output {
  if { [string match "#*" $line] && ![string match "#*" $previous] } { puts $file "" }
  if { $line ne "" } { puts $file $line }
  set previous $line
}
close $file

# Budgets, one line a clock and one a port side
set file [open $out_budgets w]
foreach key {data_transition clock_transition load} {
  if { ![dict exists $limits $key] } { fail "$source_sdc sets no $key" }
  puts $file "limit $key [dict get $limits $key]"
}
dict for {name values} $clocks {
  foreach key {port period setup_uncertainty hold_uncertainty} {
    if { ![dict exists $values $key] || [dict get $values $key] eq "" } { fail "clock $name has no $key" }
  }
  puts $file "clock $name [dict get $values port] [dict get $values period] [dict get $values setup_uncertainty] [dict get $values hold_uncertainty]"
}
dict for {port sides} $budgets {
  dict for {key values} $sides {
    lassign $key direction clock
    foreach side {max min} {
      if { ![dict exists $values $side] } { fail "$port has no $side $direction delay" }
    }
    puts $file "port $port $direction $clock [dict get $values max] [dict get $values min]"
  }
}
close $file
puts "[llength $output] lines to $out_sdc, [dict size $budgets] port budgets to $out_budgets"
