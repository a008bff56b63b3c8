# Clock taps of the SRAM read ports, before and after routing

proc input_net { inst } {
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc load_count { net } {
  set count 0
  foreach term [$net getITerms] {
    if { [$term isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc pin_latency { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# earliest clock arrival at the registers that capture a read port's data
proc capture_latency { inst port } {
  set earliest ""
  foreach term [$inst getITerms] {
    if { ![string match "${port}_DOUT*" [[$term getMTerm] getName]] || [$term getNet] eq "NULL" } {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set clock_pin [[$load getInst] findITerm CLK]
      if { $clock_pin eq "NULL" } {
        continue
      }
      set latency [pin_latency $clock_pin]
      if { $earliest eq "" || $latency < $earliest } {
        set earliest $latency
      }
    }
  }
  return $earliest
}

# read port of a macro: B of the two-port macros, A of the single-port ones
proc read_clock_pin { inst } {
  foreach port {B A} {
    set pin [$inst findITerm ${port}_CLK]
    if { $pin ne "NULL" && [$pin getNet] ne "NULL" } {
      return [list $port $pin]
    }
  }
  return [list "" "NULL"]
}
