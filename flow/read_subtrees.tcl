# SRAM read subtrees: each read port's clock pin and the registers that
# capture its data hang below one net of their own
#
# The read data leaves almost no room in the cycle (5.9 ns of 6.43 at the
# slow corner), so the capture registers must be clocked no earlier than the
# macro after derates. Where the two part high in the tree, the derates cost
# about 0.25 ns on the paths that are not common. Here they share the path
# down to one net: a root buffer feeds a buffer that drives the macro's pin
# alone, and a capture buffer that drives the capture registers' leaves, so
# the registers lead by one stage and only two stages are not common.

set ::read_tree_root_cell sg13g2_buf_8
set ::read_tree_macro_cell sg13g2_buf_4
set ::read_tree_capture_cell sg13g2_buf_16
set ::read_tree_leaf_cell sg13g2_buf_4
set ::read_tree_leaf_size 8
# Capture registers may come this much after the median register before the
# root moves up a level
set ::read_tree_late 0.05

proc tree_buffer { name } {
  set inst [[ord::get_db_block] findInst $name]
  return [expr { $inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]] }]
}

proc place_at { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer { cell name input output x y } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_at $inst $x $y
  return $inst
}

# Removes a buffer of the tree whose net drives nothing, and so on upwards
proc prune_empty { net } {
  while { $net ne "NULL" && [load_count $net] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![tree_buffer [[$driver getInst] getName]] } {
      return
    }
    set inst [$driver getInst]
    set parent [input_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $parent
  }
}

# The net that feeds the buffer driving a net, if a buffer drives it
proc net_above { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![tree_buffer [[$driver getInst] getName]] } {
    return "NULL"
  }
  return [input_net [$driver getInst]]
}

proc centre { terms } {
  set x 0
  set y 0
  foreach term $terms {
    set box [$term getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set count [llength $terms]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# Capture registers: the clock pins of the registers that a read port's data
# pins drive
proc capture_clock_pins { inst port } {
  set pins {}
  foreach term [$inst getITerms] {
    if { ![string match "${port}_DOUT*" [[$term getMTerm] getName]] || [$term getNet] eq "NULL" } {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if { [$load isInputSignal] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" } {
        lappend pins $clock_pin
      }
    }
  }
  return [lsort -unique $pins]
}

# A net that clocks a register or macro directly is a leaf
proc drives_sink { net } {
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if { [$term isInputSignal] && ([$master isBlock] || [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL") } {
      return 1
    }
  }
  return 0
}

proc median { values } {
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

set block [ord::get_db_block]
set read_trees {}
set emptied {}
set index 0
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  lassign [read_clock_pin $inst] port pin
  if { $pin eq "NULL" } {
    continue
  }
  set captures [capture_clock_pins $inst $port]
  if { ![llength $captures] } {
    error "no capture register found for [$inst getName]"
  }

  # Ladder: the nets up to four levels above the pin's leaf that clock no
  # register themselves. The root starts on the highest with room, and the
  # depth check below moves it down the ladder.
  set ladder {}
  set net [$pin getNet]
  for { set level 0 } { $level < 4 } { incr level } {
    set net [net_above $net]
    if { $net eq "NULL" } {
      break
    }
    if { ![drives_sink $net] } {
      lappend ladder $net
    }
  }
  set hang ""
  foreach net [lreverse $ladder] {
    if { [load_count $net] < 8 } {
      set hang $net
      break
    }
  }
  if { $hang eq "" } {
    error "no net with room for the read subtree of [$inst getName]"
  }

  # Cells: root and capture buffer at the registers' centre, the macro's
  # own buffer at its pin, a leaf for every run of registers along the edge
  set name "read_tree_${index}"
  lassign [centre $captures] capture_x capture_y
  set pin_box [$pin getBBox]
  set root_net [new_clock_net ${name}_root_net]
  set root [new_buffer $::read_tree_root_cell ${name}_root $hang $root_net $capture_x $capture_y]
  set old_nets [list [$pin getNet]]
  $pin disconnect
  set macro_net [new_clock_net ${name}_macro_net]
  set macro [new_buffer $::read_tree_macro_cell ${name}_macro $root_net $macro_net [$pin_box xMin] [$pin_box yMin]]
  $pin connect $macro_net
  set capture_net [new_clock_net ${name}_capture_net]
  set capture [new_buffer $::read_tree_capture_cell ${name}_capture $root_net $capture_net $capture_x $capture_y]
  set cells [list ${name}_root ${name}_macro ${name}_capture]

  set lx [expr { [[$inst getBBox] xMax] - [[$inst getBBox] xMin] }]
  set ly [expr { [[$inst getBBox] yMax] - [[$inst getBBox] yMin] }]
  set axis [expr { $lx >= $ly ? 0 : 1 }]
  set keyed {}
  foreach term $captures {
    lappend keyed [list [lindex [centre [list $term]] $axis] $term]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set leaves 0
  for { set first 0 } { $first < [llength $keyed] } { incr first $::read_tree_leaf_size } {
    set group {}
    foreach item [lrange $keyed $first [expr { $first + $::read_tree_leaf_size - 1 }]] {
      lappend group [lindex $item 1]
    }
    set leaf_net [new_clock_net ${name}_leaf_${leaves}_net]
    lassign [centre $group] x y
    new_buffer $::read_tree_leaf_cell ${name}_leaf_${leaves} $capture_net $leaf_net $x $y
    lappend cells ${name}_leaf_${leaves}
    foreach term $group {
      lappend old_nets [$term getNet]
      $term disconnect
      $term connect $leaf_net
    }
    incr leaves
  }
  foreach net $old_nets {
    lappend emptied [$net getName]
  }
  foreach net [list $root_net $capture_net] {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  dict set read_trees [$inst getName] [list $port $pin $captures $root $ladder $cells]
  incr index
}
if { ![dict size $read_trees] } {
  error "no SRAM read port found"
}

# Depth check. The root takes the lowest net of the ladder at which the
# capture registers still come no later than the median register plus
# read_tree_late, so that the macro's pin, one stage before them, comes as
# late as it can. Moving the root up makes both a stage earlier, which the
# skew pays for, so the lowest net that fits is kept.
proc capture_range { captures } {
  set earliest ""
  set latest 0
  foreach term $captures {
    set latency [pin_latency $term]
    set latest [expr { max($latest, $latency) }]
    if { $earliest eq "" || $latency < $earliest } {
      set earliest $latency
    }
  }
  return [list $earliest $latest]
}

estimate_parasitics -placement
set latencies {}
foreach register_pin [all_registers -clock_pins] {
  set arrival [get_property $register_pin arrival_max_rise]
  if { $arrival ne "" } {
    lappend latencies $arrival
  }
}
set middle [median $latencies]
set subtree_cells {}
dict for {name tree} $read_trees {
  lassign $tree port pin captures root ladder cells
  set chosen [input_net $root]
  foreach net $ladder {
    if { $net ne $chosen && [load_count $net] >= 8 } {
      continue
    }
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    estimate_parasitics -placement
    lassign [capture_range $captures] earliest latest
    if { $latest <= $middle + $::read_tree_late } {
      set chosen $net
      break
    }
  }
  if { [input_net $root] ne $chosen } {
    [$root findITerm A] disconnect
    [$root findITerm A] connect $chosen
    estimate_parasitics -placement
  }
  lassign [capture_range $captures] earliest latest
  puts [format "read subtree of %s: root on %s, %d capture registers %.3f to %.3f ns, macro %.3f ns, lead %.3f ns, median register %.3f ns" \
    $name [$chosen getName] [llength $captures] $earliest $latest [pin_latency $pin] [expr { $earliest - [pin_latency $pin] }] $middle]
  lappend subtree_cells {*}$cells
}
# Old leaves left without a load, and the buffers above them
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    prune_empty $net
  }
}
set_dont_touch [get_cells $subtree_cells]

# A net that the roots turned into a trunk takes the double rule too
foreach net [clock_trunk_nets] {
  if { [$net getNonDefaultRule] eq "NULL" } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    puts "read subtrees: [$net getName] is now a trunk"
  }
}
puts "SRAM read subtrees: [dict size $read_trees], [llength $subtree_cells] cells"
