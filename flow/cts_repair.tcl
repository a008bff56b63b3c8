# Clock trunks, constraints with the tree, and repair

# Trunks at double width and spacing
source $::env(CLOCK_TRUNKS_TCL)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set widths {}
set spacings {}
foreach name {Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set dbu [$tech getDbUnitsPerMicron]
  lappend widths $name [expr { 2.0 * [$layer getWidth] / $dbu }]
  lappend spacings $name [expr { 2.0 * [$layer getSpacing] / $dbu }]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

set trunks 0
foreach net [clock_trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
puts "clock trunks with the double rule: $trunks"
if { $trunks == 0 } {
  error "no clock trunk found"
}

# SRAM read clocks. READ_CLOCK_TREE selects the structure: "subtree" gives
# each read port a subtree of its own with its capture registers; "taps"
# moves each read clock pin up the built tree, as route_09 and route_10 did.
source $::env(CLOCK_TAPS_TCL)
set read_clock_tree [expr { [info exists ::env(READ_CLOCK_TREE)] ? $::env(READ_CLOCK_TREE) : "subtree" }]
if { $read_clock_tree eq "subtree" } {
  source $::env(READ_SUBTREES_TCL)
} elseif { $read_clock_tree eq "taps" } {
  # SRAM read clocks up the tree. The read data takes 5.9 ns of the cycle at
  # the slow corner, so each macro gets its read clock about 0.15 ns before the
  # registers that capture the data. Its other inputs have about 5 ns to spare.
  # Each macro takes the least early of three taps that gives that lead: its own
  # leaf, the net one level up, or a buffer of its own two levels up. A tap
  # earlier than needed only adds to the skew.
  set read_clock_lead 0.15

  proc move_clock_pin { pin net } {
    $pin disconnect
    $pin connect $net
    estimate_parasitics -placement
  }

  set srams {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend srams $inst
    }
  }
  set taps {leaf 0 one_up 0 buffer 0}
  set read_clock_buffers {}
  estimate_parasitics -placement
  foreach inst $srams {
    # the read port: B of the two-port macros, A of the single-port ones
    set port B
    set pin [$inst findITerm B_CLK]
    if { $pin eq "NULL" } {
      set port A
      set pin [$inst findITerm A_CLK]
    }
    if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
      continue
    }
    set capture [capture_latency $inst $port]
    if { $capture eq "" } {
      error "no capture register found for [$inst getName]"
    }

    # nets above the pin's own, nearest first, as long as buffers drive them
    set leaf [$pin getNet]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set ancestors {}
    set net $leaf
    while { [llength $ancestors] < 2 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set net [input_net [$driver getInst]]
      if { $net eq "NULL" } {
        break
      }
      lappend ancestors $net
    }

    set tap leaf
    set latency [pin_latency $pin]
    set one_up [lindex $ancestors 0]
    if { $capture - $latency < $read_clock_lead && $one_up ne "" && [load_count $one_up] < 8 } {
      move_clock_pin $pin $one_up
      set tap one_up
      set latency [pin_latency $pin]
    }
    set two_up [lindex $ancestors 1]
    if { $capture - $latency < $read_clock_lead && $two_up ne "" && [load_count $two_up] < 8 } {
      set name "sram_read_clock_[llength $read_clock_buffers]"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_buffer]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $two_up
      set box [$pin getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      move_clock_pin $pin $net
      set tap buffer
      set latency [pin_latency $pin]
      lappend read_clock_buffers ${name}_buffer
    }
    dict incr taps $tap
    puts [format "read clock of %s: %s, lead %.3f ns" [$inst getName] $tap [expr { $capture - $latency }]]
    if { [load_count $leaf] == 0 } {
      odb::dbInst_destroy $leaf_buffer
      odb::dbNet_destroy $leaf
    }
  }
  puts "SRAM read clock taps: [dict get $taps leaf] at the leaf, [dict get $taps one_up] one level up, [dict get $taps buffer] through a buffer"
  if { [llength $read_clock_buffers] } {
    set_dont_touch [get_cells $read_clock_buffers]
  }
} else {
  error "READ_CLOCK_TREE is $read_clock_tree, not subtree or taps"
}

# Read select registers up the tree. They launch the read stage into the
# lanes, the longest paths of the design, and the tree clocked them about
# 0.2 ns after the lanes' registers. Their leaf buffers move up one level,
# or two, until they lead the median lane register by 0.1 ns.
proc median { values } {
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

set lane_clocks {}
set select_leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    continue
  }
  if { [string match {u_engine.g_lane*.u_lane.posterior_q*} $name] } {
    lappend lane_clocks [pin_latency $clock_pin]
  } elseif { [string match {u_engine.u_sequencer.read_select_q*} $name] } {
    dict lappend select_leaves [[$clock_pin getNet] getName] $clock_pin
  }
}
if { ![llength $lane_clocks] || ![dict size $select_leaves] } {
  error "no lane or read select registers found"
}
set select_target [expr { [median $lane_clocks] - 0.1 }]
set select_moves 0
set select_buffers {}
dict for {leaf_name clock_pins} $select_leaves {
  set leaf_buffer [[[$block findNet $leaf_name] getFirstOutput] getInst]
  for { set level 0 } { $level < 2 } { incr level } {
    set latest 0
    foreach clock_pin $clock_pins {
      set latest [expr { max($latest, [pin_latency $clock_pin]) }]
    }
    if { $latest <= $select_target } {
      break
    }
    set parent [input_net $leaf_buffer]
    set parent_driver [$parent getFirstOutput]
    if { $parent_driver eq "NULL" || ![string match sg13g2_buf_* [[[$parent_driver getInst] getMaster] getName]] } {
      break
    }
    set grandparent [input_net [$parent_driver getInst]]
    if { $grandparent eq "NULL" || [load_count $grandparent] >= 8 } {
      break
    }
    [$leaf_buffer findITerm A] disconnect
    [$leaf_buffer findITerm A] connect $grandparent
    if { [load_count $parent] == 0 } {
      odb::dbInst_destroy [$parent_driver getInst]
      odb::dbNet_destroy $parent
    }
    estimate_parasitics -placement
    incr select_moves
  }
  lappend select_buffers [$leaf_buffer getName]
}
puts [format "read select leaves: %d, moved up %d levels in all, target %.3f ns" \
  [dict size $select_leaves] $select_moves $select_target]
set_dont_touch [get_cells $select_buffers]

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_timing_helper
source $::env(INPUT_BUFFERS_TCL)

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
