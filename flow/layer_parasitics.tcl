# Wire parasitics for estimates and extraction: the platform's layer values
# with the cut resistances of the technology LEF. The platform gives every
# via 2 ohms, a tenth of the LEF's 20, and sign-off extracts with the LEF's
# values; the routed read stage lost 0.5 ns to the difference.
source $::env(PLATFORM_DIR)/setRC.tcl

set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
set restored {}
while { [gets $lef line] >= 0 } {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
    set cut 0
  } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
    set cut 1
  } elseif { $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    [$tech findLayer $layer] setResistance $ohms
    lappend restored $layer $ohms
    set cut 0
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer } {
    set layer ""
    set cut 0
  }
}
close $lef
if { ![llength $restored] } {
  error "no cut resistance found in $::env(TECH_LEF)"
}
puts "cut resistances from the technology LEF: $restored"
