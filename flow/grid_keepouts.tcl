# Keep-outs on Metal5 around the power grid while nets are routed
#
# Every rail crossing of a TopMetal1 strap has a stack of vias with a pad on
# Metal5. A trunk that passed such a pad at the router's own spacing could
# not be widened to the double rule there (about 70 of route_10's trunk
# exceptions). A blockage over each Metal5 pad and strap, larger than the
# shape by GRID_KEEPOUT on every side, keeps all wires that much further
# away; it goes again once the router is done.

proc reserve_grid_keepouts { margin } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer Metal5]
  set grow [expr { round($margin * [$block getDbUnitsPerMicron]) }]
  set boxes {}
  foreach net [$block getNets] {
    if { [lsearch -exact {POWER GROUND} [$net getSigType]] < 0 } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          if { [[$sbox getTechLayer] getName] eq "Metal5" } {
            dict set boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] 1
          }
          continue
        }
        set via [$sbox getBlockVia]
        if { $via eq "NULL" } {
          continue
        }
        # Pdngen's via arrays are centred on their point
        set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
        set y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
        foreach box [$via getBoxes] {
          if { [[$box getTechLayer] getName] eq "Metal5" } {
            dict set boxes [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
              [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]] 1
          }
        }
      }
    }
  }
  set ::grid_keepouts {}
  foreach box [dict keys $boxes] {
    lassign $box x1 y1 x2 y2
    lappend ::grid_keepouts [odb::dbObstruction_create $block $layer \
      [expr { $x1 - $grow }] [expr { $y1 - $grow }] [expr { $x2 + $grow }] [expr { $y2 + $grow }]]
  }
  puts "power grid keep-outs on Metal5: [llength $::grid_keepouts], $margin um beyond each shape"
}

proc release_grid_keepouts { } {
  if { ![info exists ::grid_keepouts] } {
    return
  }
  foreach blockage $::grid_keepouts {
    odb::dbObstruction_destroy $blockage
  }
  puts "power grid keep-outs released: [llength $::grid_keepouts]"
  unset ::grid_keepouts
}
