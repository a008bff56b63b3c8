# End-of-life timing of the routed layout at one mode and corner

set path_count 5
set aging 0.07

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return ""
}

proc must {what script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$what: [lindex [split $message "\n"] 0]"
  }
}

set mode [setting MODE]
set corner [setting CORNER]
set def [setting DEF]
set sdc [setting SDC]
foreach {name file} [list layout $def constraints $sdc] {
  if {$file eq "" || ![file readable $file]} { fail "$name '$file' is not readable" }
}

# Choice of parasitics
# Sign-off extracts the layout again for each corner. Its SPEF is taken only
# when it was written after the layout, because an older one belongs to an
# earlier layout whose net names mostly still match.
set signoff_spef [setting SIGNOFF_SPEF]
set flow_spef [setting SPEF]
if {$signoff_spef eq ""} {
  set why "no sign-off extraction is named for the $corner corner"
} elseif {![file readable $signoff_spef]} {
  set why "sign-off wrote no $signoff_spef"
} elseif {[file mtime $signoff_spef] <= [file mtime $def]} {
  set why "sign-off's $signoff_spef is older than the layout"
} else {
  set why ""
}
if {$why eq ""} {
  set spef $signoff_spef
  set reason "sign-off's extraction of the $corner corner, newer than the layout"
} else {
  if {$flow_spef eq "" || ![file readable $flow_spef]} {
    fail "no parasitics: $why, and the flow's SPEF '$flow_spef' is not readable"
  }
  set spef $flow_spef
  set reason "the flow's extraction, because $why"
}
puts "End-of-life timing, mode $mode, corner $corner"
puts "layout $def"

# Aging derate
# The mode's late cell derate must hold its on-chip variation, read from the
# early cell derate, plus the aging on top of it.
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set derate [dict create]
puts "derates of the mode:"
foreach line [lsearch -all -inline -regexp $lines {^\s*set_timing_derate\s}] {
  puts "  [string trim $line]"
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind value]} {
    dict set derate $side $kind $value
  }
}
if {![dict exists $derate late cell]} { fail "$sdc has no late cell derate for the whole design" }
set early [expr {[dict exists $derate early cell] ? [dict get $derate early cell] : 1.0}]
set variation [expr {1.0 - $early}]
set needed [expr {1.0 + $variation + $aging}]
set late [dict get $derate late cell]
puts [format "late cell derate %.3f against %.3f needed (on-chip variation %.3f, aging %.3f)" \
  $late $needed $variation $aging]
if {$late < $needed - 1e-6} {
  fail [format "late cell derate %.3f is below %.3f, so it leaves out the aging" $late $needed]
}

# Layout and one corner
foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  must "reading $lef" { read_lef $lef }
}
set libraries [setting LIB_FILES]
if {![llength $libraries]} { fail "no library for the $corner corner" }
foreach lib $libraries {
  must "reading $lib" { read_liberty $lib }
}
must "reading $def" { read_def $def }
must "reading $spef" { read_spef $spef }
puts "parasitics: $spef ($reason)"

# Annotation
# Every driver with a load needs parasitics. Tie cells may have none, since
# a constant has no delay to time, and outputs left open (unused SRAM data
# bits) have no net in the SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
set tie_count 0
set open_count 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  if {$driver eq ""} {
    lappend bare [string map {\\ ""} $name]
    continue
  }
  set loads 0
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                     + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  set constant 0
  if {[get_pins -quiet $name] ne ""} {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]]
    set constant [expr {$cell ne "" && ![llength [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]]}]
  }
  if {!$loads} {
    incr open_count
  } elseif {$constant} {
    incr tie_count
  } else {
    lappend bare [string map {\\ ""} $name]
  }
}
puts "drivers without parasitics: [llength $bare] with a load, $tie_count tie cells, $open_count left open"
if {[llength $bare]} {
  fail "$spef leaves [llength $bare] driver(s) with a load without parasitics, such as [lindex $bare 0]"
}

# Constraints
# The port budgets count from the mean clock arrival, which needs the tree.
set ::clock_tree_built 1
must "reading $sdc" { read_sdc $sdc }
set_propagated_clock [all_clocks]
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} { fail "no clock in $sdc" }

# Worst paths
foreach {side title} {max setup min hold} {
  puts "\n== Worst $title paths, $mode, $corner"
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock -fields {slew cap fanout} -digits 3
}

# Slack by capture clock
# Recovery and removal checks count with the clock of their register. The
# failing endpoints of every path group are summed by the clock that
# captures them, so a path without one still fails the run.
set table [dict create]
foreach side {max min} {
  foreach clock $clocks {
    set worst {}
    foreach end [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      lappend worst [get_property $end slack]
    }
    if {[llength $worst]} {
      dict set table $clock $side [dict create wns [tcl::mathfunc::min {*}$worst] tns 0.0 count 0]
    }
  }
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $end slack]
    if {$slack >= 0} continue
    set clock "no clock"
    catch { set clock [get_name [get_property $end endpoint_clock]] }
    if {![dict exists $table $clock $side]} {
      dict set table $clock $side [dict create wns $slack tns 0.0 count 0]
    }
    dict with table $clock $side {
      set tns [expr {$tns + $slack}]
      incr count
      set wns [expr {min($wns, $slack)}]
    }
  }
}

puts "\n== Slack by capture clock, $mode, $corner (ns)"
set row "%-12s %9s %10s %8s %9s %10s %8s"
puts [format $row clock "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
set failures {}
foreach clock [dict keys $table] {
  set cells [list $clock]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {![dict exists $table $clock $side]} {
      lappend cells - - -
      if {$clock in $clocks} { lappend failures "$clock: no $check path" }
      continue
    }
    dict with table $clock $side {
      lappend cells [format %.3f $wns] [format %.3f $tns] $count
      if {$count} {
        lappend failures [format "%s: %d %s violation(s), WNS %.3f ns, TNS %.3f ns" $clock $count $check $wns $tns]
      }
    }
  }
  puts [format $row {*}$cells]
}
foreach clock $clocks {
  if {![dict exists $table $clock]} { lappend failures "$clock: no timed path" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
puts "PASS: mode $mode, corner $corner"
exit 0
