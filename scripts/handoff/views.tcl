# Netlists, abstract, pin places and extraction of the routed layout

read_db $::env(DATABASE)
source $::env(LAYER_PARASITICS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# Netlists. Fill, decap and tap cells have no logic, so the logical netlist
# leaves out their masters: CORE SPACER, CORE WELLTAP and the end caps.
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set removed {}
set physical 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { [dict exists $used $name] && [regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]] } {
      lappend removed $name
      incr physical [dict get $used $name]
      puts "physical cell $name: [dict get $used $name]"
    }
  }
}
write_verilog $out/pujili_ldpc.v -remove_cells $removed
write_verilog $out/pujili_ldpc_physical.v
exec sed -i "1i // written by scripts/handoff/views.tcl, without fill, decap and tap cells" $out/pujili_ldpc.v
exec sed -i "1i // written by scripts/handoff/views.tcl, every cell of the layout" $out/pujili_ldpc_physical.v
set count [open $work/instances.txt w]
puts $count "all [llength [$block getInsts]]"
puts $count "physical $physical"
close $count

# Pin shapes, supplies included
set pins [open $work/pins.txt w]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $pins [format "%s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getSigType] [$bterm getIoType] \
        [[$box getTechLayer] getName] [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
        [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
    }
  }
}
close $pins

# Abstract, every layer in use blocked over the die
write_abstract_lef -bloat_occupied_layers $work/pujili_ldpc_abstract.lef

# Extraction at each corner, with the via resistances restored above
define_process_corner -ext_model_index 0 X
foreach {corner rules} $::env(RCX_CORNERS) {
  extract_parasitics -ext_model_file $rules
  write_spef $out/pujili_ldpc_$corner.spef
  exec sed -i "1i // written by scripts/handoff/views.tcl, $corner corner, rules [file tail $rules]" $out/pujili_ldpc_$corner.spef
}
