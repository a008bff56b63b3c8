# Pins by edge, from flow/pin_order.csv

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr { [$die xMin] / double($dbu) }]
set die_bottom [expr { [$die yMin] / double($dbu) }]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_top [expr { [$die yMax] / double($dbu) }]
set middle_x [expr { ($die_left + $die_right) / 2 }]
set middle_y [expr { ($die_bottom + $die_top) / 2 }]

# Rows of the pin order
set order_file [file join [file dirname [info script]] pin_order.csv]
set order [open $order_file]
set rows {}
while { [gets $order line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string match "#*" $line] || [string match "pattern,*" $line] } continue
  set fields [split $line ,]
  if { [llength $fields] != 5 } { utl::error FLW 921 "$order_file: bad row '$line'." }
  lassign $fields pattern edge layer offset span
  if { $edge ni {north south east west} } { utl::error FLW 922 "$order_file: bad edge in '$line'." }
  lappend rows [list $pattern $edge $layer $offset $span]
}
close $order

# Ports by row, first match wins
set fixed {}
set groups {}
foreach row $rows {
  lassign $row pattern edge layer offset span
  if { $layer eq "" } { dict set groups [list $edge $offset $span] {} }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set found 0
  for { set index 0 } { $index < [llength $rows] } { incr index } {
    lassign [lindex $rows $index] pattern edge layer offset span
    if { ![string match $pattern $name] } continue
    if { $layer ne "" } {
      lappend fixed [list $index $name $edge $layer $offset]
    } else {
      dict lappend groups [list $edge $offset $span] $name
    }
    set found 1
    break
  }
  if { !$found } { utl::error FLW 920 "Port $name has no side." }
}

# Edge middle plus offset, as a point on the die boundary
proc edge_point { edge offset } {
  upvar die_left left die_bottom bottom die_right right die_top top middle_x x middle_y y
  switch -- $edge {
    north { list [expr { $x + $offset }] $top }
    south { list [expr { $x + $offset }] $bottom }
    west { list $left [expr { $y + $offset }] }
    east { list $right [expr { $y + $offset }] }
  }
}

# Fixed pins at double width. The clocks drive clock buffers, so the trunk
# rule holds from the pin on.
foreach pin [lsort -index 0 -integer $fixed] {
  lassign $pin index name edge layer offset
  set width [expr { 2 * [[$tech findLayer $layer] getWidth] / double($dbu) }]
  place_pin -pin_name $name -layer $layer -location [edge_point $edge $offset] \
    -pin_size [list $width 2.0] -force_to_die_boundary
}

# Regions, in the order of the file
set sides {north top south bottom west left east right}
dict for {key names} $groups {
  if { ![llength $names] } continue
  lassign $key edge offset span
  set centre [lindex [edge_point $edge $offset] [expr { $edge in {north south} ? 0 : 1 }]]
  set_io_pin_constraint -pin_names $names \
    -region [dict get $sides $edge]:[expr { $centre - $span / 2.0 }]-[expr { $centre + $span / 2.0 }]
}
