# SRAM read clocks on the routed tree: their read data slack, and taps moved
# where it falls short

proc read_clock_leads { } {
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    lassign [read_clock_pin $inst] port pin
    if { $pin eq "NULL" } {
      continue
    }
    set capture [capture_latency $inst $port]
    if { $capture eq "" } {
      error "no capture register found for [$inst getName]"
    }
    dict set leads [$inst getName] [expr { $capture - [pin_latency $pin] }]
  }
  return $leads
}

# worst setup slack of a read port's data, derates and pessimism removal
# included, which the lead alone does not show
proc read_port_slack { inst port } {
  set worst ""
  foreach term [$inst getITerms] {
    if { ![string match "${port}_DOUT*" [[$term getMTerm] getName]] || [$term getNet] eq "NULL" } {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_max]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc latest_register_clock { } {
  set latest 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" && $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
}

# On the routed tree, each read clock whose data misses the aim is made
# earlier by the smallest step at hand: a buffer of its own fed from one
# level up where it shares its leaf, else a larger driver, else the net one
# level up if that stays within the skew window, else, for a port whose data
# misses setup itself, its capture registers one buffer later, once. That
# last step makes the latest registers of the tree later by a buffer, so it
# is kept for real misses: taken a second time for 2 ps short of the aim, it
# put a port's capture registers 0.13 ns after every other register.
# Returns the number of changes.
set read_clock_eco_buffers 0
set ::read_capture_delayed {}
# Nets that became clock trunks when a capture delay buffer was put in
set ::read_capture_trunks {}
# Where the delay buffer takes its clock (READ_CAPTURE_TAP): "leaf", the
# registers' leaf net, which then takes the trunk rule; "feed", a feed buffer
# of its own from the net above the leaf; "plain", the leaf without the rule
set ::read_capture_tap [expr { [info exists ::env(READ_CAPTURE_TAP)] ? $::env(READ_CAPTURE_TAP) : "plain" }]
if { [lsearch -exact {leaf feed plain} $::read_capture_tap] < 0 } {
  error "READ_CAPTURE_TAP is $::read_capture_tap, not leaf, feed or plain"
}
# The cell that delays capture registers; READ_CAPTURE_BUFFER names another
# one for a trial
set ::read_capture_buffer [expr { [info exists ::env(READ_CAPTURE_BUFFER)] ? $::env(READ_CAPTURE_BUFFER) : "sg13g2_buf_4" }]

# Where the macro's clock can come no earlier, the registers that capture
# its read data take theirs one buffer later, leaf by leaf. Returns the
# number of buffers added.
proc delay_capture_clocks { inst port } {
  set block [ord::get_db_block]
  set leaves {}
  foreach term [$inst getITerms] {
    if { ![string match "${port}_DOUT*" [[$term getMTerm] getName]] || [$term getNet] eq "NULL" } {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if { ![$load isInputSignal] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
        continue
      }
      dict lappend leaves [[$clock_pin getNet] getName] $clock_pin
    }
  }
  set added 0
  dict for {leaf_name clock_pins} $leaves {
    set index [incr ::read_clock_eco_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::read_capture_buffer] "read_capture_eco_${index}_buffer"]
    set net [odb::dbNet_create $block "read_capture_eco_${index}_net"]
    $net setSigType CLOCK
    set leaf [$block findNet $leaf_name]
    set leaf_driver [$leaf getFirstOutput]
    set parent "NULL"
    if { $leaf_driver ne "NULL" && [string match sg13g2_buf_* [[[$leaf_driver getInst] getMaster] getName]] } {
      set parent [input_net [$leaf_driver getInst]]
    }
    if { $::read_capture_tap eq "feed" && $parent ne "NULL" } {
      # A feed buffer of the leaf driver's size, from the net above the
      # leaf, drives the delay buffer alone: the leaf stays a net of
      # registers, and the short feed net is the trunk
      set feed [odb::dbInst_create $block [[$leaf_driver getInst] getMaster] "read_capture_eco_${index}_feed"]
      set feed_net [odb::dbNet_create $block "read_capture_eco_${index}_feed_net"]
      $feed_net setSigType CLOCK
      [$feed findITerm A] connect $parent
      [$feed findITerm X] connect $feed_net
      [$buffer findITerm A] connect $feed_net
      assign_ndr -ndr clock_trunk -net [$feed_net getName]
      lappend ::read_capture_trunks [$feed_net getName]
      set box [[lindex $clock_pins 0] getBBox]
      $feed setLocation [$box xMin] [$box yMin]
      $feed setPlacementStatus PLACED
    } else {
      [$buffer findITerm A] connect $leaf
      # The leaf net now drives a buffer of the tree, so it is a clock
      # trunk: it takes the trunks' double rule and is routed again with it
      if { $::read_capture_tap eq "leaf" && [$leaf getNonDefaultRule] eq "NULL" } {
        assign_ndr -ndr clock_trunk -net $leaf_name
        if { [$leaf getWire] ne "NULL" } {
          odb::dbWire_destroy [$leaf getWire]
        }
        lappend ::read_capture_trunks $leaf_name
      }
    }
    [$buffer findITerm X] connect $net
    set box [[lindex $clock_pins 0] getBBox]
    foreach clock_pin [lsort -unique $clock_pins] {
      $clock_pin disconnect
      $clock_pin connect $net
    }
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}
proc raise_short_read_clocks { aim window } {
  set floor [expr { [latest_register_clock] - $window }]
  puts [format "read clock taps no earlier than %.3f ns" $floor]
  set db [ord::get_db]
  set moved 0
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    lassign [read_clock_pin $inst] port pin
    if { $pin eq "NULL" } {
      continue
    }
    set slack [read_port_slack $inst $port]
    if { $slack eq "" || $slack >= $aim } {
      continue
    }
    set name [$inst getName]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      puts [format "read clock of %s: slack %.3f ns, no buffer above" $name $slack]
      continue
    }
    set parent [input_net [$driver getInst]]
    set driver_inst [$driver getInst]
    set driver_name [$driver_inst getName]
    set parent_arrival [get_property [get_pins $driver_name/A] arrival_max_rise]
    set parent_room [expr { $parent ne "NULL" && [load_count $parent] < 8 }]
    if { [string match read_tree_*_macro $driver_name] } {
      # A read subtree: the macro's buffer moves from the subtree's root net
      # to the net above the root, one stage earlier, once. It still drives
      # the pin alone, and the capture registers are never delayed.
      set root [[ord::get_db_block] findInst [regsub {_macro$} $driver_name _root]]
      set above [expr { $root eq "NULL" ? "NULL" : [input_net $root] }]
      if { $root ne "NULL" && $parent eq [[$root findITerm X] getNet] && $above ne "NULL" && [load_count $above] < 8 } {
        $driver_inst setDoNotTouch 0
        [$driver_inst findITerm A] disconnect
        [$driver_inst findITerm A] connect $above
        $driver_inst setDoNotTouch 1
        puts [format "read clock of %s: slack %.3f ns, its buffer fed from above the subtree's root" $name $slack]
        incr moved
      } else {
        puts [format "read clock of %s: slack %.3f ns, left as it is" $name $slack]
      }
      continue
    }
    set master [[$driver_inst getMaster] getName]
    set larger [dict get {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 ""} $master]
    incr moved
    if { [load_count $net] > 1 && $parent_room } {
      # a buffer of its own beside the macro, fed from one level up
      set index [incr ::read_clock_eco_buffers]
      set buffer_name "read_clock_eco_${index}_buffer"
      set buffer [odb::dbInst_create [ord::get_db_block] [$db findMaster sg13g2_buf_8] $buffer_name]
      set buffer_net [odb::dbNet_create [ord::get_db_block] "read_clock_eco_${index}_net"]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      $pin disconnect
      [$buffer findITerm X] connect $buffer_net
      $pin connect $buffer_net
      set box [$pin getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      puts [format "read clock of %s: slack %.3f ns, own buffer from one level up" $name $slack]
    } elseif { $larger ne "" } {
      $driver_inst setDoNotTouch 0
      $driver_inst swapMaster [$db findMaster $larger]
      puts [format "read clock of %s: slack %.3f ns, driver %s to %s" $name $slack $driver_name $larger]
    } elseif { $parent_room && $parent_arrival >= $floor } {
      # the macro's own buffer gives way to the net above it
      $pin disconnect
      $pin connect $parent
      $driver_inst setDoNotTouch 0
      $net setDoNotTouch 0
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $net
      puts [format "read clock of %s: slack %.3f ns, moved one level up" $name $slack]
    } elseif { $slack < 0 && ![dict exists $::read_capture_delayed $name] \
                 && [delay_capture_clocks $inst $port] > 0 } {
      dict set ::read_capture_delayed $name 1
      puts [format "read clock of %s: slack %.3f ns, capture registers one buffer later" $name $slack]
    } else {
      puts [format "read clock of %s: slack %.3f ns, left as it is" $name $slack]
      incr moved -1
    }
  }
  return $moved
}

proc report_read_clock_leads { } {
  set block [ord::get_db_block]
  set worst ""
  dict for {name lead} [read_clock_leads] {
    set inst [$block findInst $name]
    lassign [read_clock_pin $inst] port pin
    set slack [read_port_slack $inst $port]
    puts [format "read clock %-50s lead %6.3f ns  read data slack %6.3f ns" $name $lead $slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  puts [format "worst read data slack %.3f ns" $worst]
  return $worst
}

# Skew at the late end of the routed tree: the leaf drivers of the registers
# within a window of the latest one take the next larger buffer, which
# shortens their own delay and sharpens their edge. Leaves made for the SRAM
# read clocks and their capture registers keep their size, since their delay
# is set on purpose. Returns the number of drivers changed.
proc trim_latest_leaves { window } {
  set db [ord::get_db]
  set arrivals {}
  set latest 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } {
      continue
    }
    lappend arrivals [list $pin $arrival]
    if { $arrival > $latest } {
      set latest $arrival
    }
  }
  set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set drivers {}
  set kept {}
  foreach item $arrivals {
    lassign $item pin arrival
    if { $arrival < $latest - $window } {
      continue
    }
    set term [lindex [sta::sta_to_db_pin $pin] 0]
    if { $term eq "" || $term eq "NULL" || [$term getNet] eq "NULL" } {
      continue
    }
    set register [$term getInst]
    # a register that captures SRAM read data keeps its leaf
    set data [$register findITerm D]
    if { $data ne "NULL" && [$data getNet] ne "NULL" } {
      set source [[$data getNet] getFirstOutput]
      if { $source ne "NULL" && [[[$source getInst] getMaster] isBlock] } {
        dict set kept [[[$term getNet] getFirstOutput] getInst] 1
        continue
      }
    }
    set driver [[$term getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [string match read_capture_eco_* $name] || [string match read_clock_eco_* $name] \
           || [string match sram_read_clock_* $name] || [string match read_tree_* $name] } {
      continue
    }
    if { [dict exists $larger [[$inst getMaster] getName]] } {
      dict set drivers $name $inst
    }
  }
  dict for {name inst} $drivers {
    if { [dict exists $kept $inst] } {
      dict unset drivers $name
      continue
    }
    set master [[$inst getMaster] getName]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster [dict get $larger $master]]
    puts [format "latest leaf %s: %s to %s" $name $master [dict get $larger $master]]
  }
  puts [format "latest register clock %.3f ns; %d leaf drivers within %.3f ns made larger" $latest [dict size $drivers] $window]
  return [dict size $drivers]
}
