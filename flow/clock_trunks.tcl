# Clock trunks: the clock nets that drive a buffer, inverter or clock gate of
# the tree, found by walking from the clock ports

proc clock_trunk_nets { } {
  set block [ord::get_db_block]
  set pending {}
  foreach name {core_clk axi_clk} {
    lappend pending [[$block findBTerm $name] getNet]
  }
  set trunks {}
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [$master isBlock] } {
        continue
      }
      if { [$master findMTerm GCLK] ne "NULL" } {
        if { $pin eq "CLK" } {
          set drives_tree 1
          lappend pending [[$inst findITerm GCLK] getNet]
        }
        continue
      }
      if { [$master findMTerm CLK] ne "NULL" } {
        continue
      }
      set drives_tree 1
      foreach term [$inst getITerms] {
        if { [$term isOutputSignal] && [$term getNet] ne "NULL" } {
          lappend pending [$term getNet]
        }
      }
    }
    if { $drives_tree } {
      lappend trunks $net
    }
  }
  return $trunks
}
