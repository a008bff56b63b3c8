# Clock tree cells: buffers of size 4 and up. Sizes 1 and 2 at the leaves
# gave clock slews of up to 0.32 ns at the slow corner with eight registers
# to drive.
set_cts_config -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16

# Clock gates split by region. A gate whose registers spread over the fabric
# (the window's columns span its height) got a subtree five buffer levels
# deep behind it, which routing made the latest part of the tree. Each gate
# with more than 96 registers is copied, and its registers are split between
# the copies by halving the group across its longer side, so that every copy
# drives a compact group of at most 96.
set clone_limit 96
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc split_by_location { sinks limit } {
  if { [llength $sinks] <= $limit } {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] [[$sink getInst] getName] $sink]
  }
  set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
  set half [expr { [llength $keyed] / 2 }]
  set low {}
  set high {}
  foreach entry [lrange $keyed 0 [expr { $half - 1 }]] {
    lappend low [lindex $entry 2]
  }
  foreach entry [lrange $keyed $half end] {
    lappend high [lindex $entry 2]
  }
  return [concat [split_by_location $low $limit] [split_by_location $high $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm GCLK] ne "NULL" } {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if { $net eq "NULL" } {
    continue
  }
  set sinks {}
  foreach term [$net getITerms] {
    if { [$term isInputSignal] } {
      lappend sinks $term
    }
  }
  set groups [split_by_location $sinks $clone_limit]
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / [llength $group] }]
    set y [expr { $sum_y / [llength $group] }]
    if { $index == 0 } {
      $gate setLocation $x $y
      incr index
      continue
    }
    set name "[$gate getName]_region$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach term [$gate getITerms] {
      if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
        [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_region$index"]
    $copy_net setSigType [$net getSigType]
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      $sink disconnect
      $sink connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
}
puts "clock gates: [llength $gates], copies by region: $copies"
detailed_placement
