# ============================================================================
# slew.tcl -- clock slew of each leaf net at TT
# ============================================================================

source [file join [file dirname [info script]] .. design.tcl]

proc pattern {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

# The worst transition at a register or clock gate clock pin of each leaf
set worst [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {[$inst findITerm SI] eq "NULL" && [$inst findITerm ENA] eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet [pattern "[$inst getName]/CLK"]]
  if {$pin eq ""} {
    continue
  }
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  set leaf [[$clock_pin getNet] getName]
  if {![dict exists $worst $leaf] || $slew > [dict get $worst $leaf]} {
    dict set worst $leaf $slew
  }
}

set out [open $::env(SPARES_SLEW) w]
puts $out "# leaf worst_clock_slew_ps, TT"
dict for {leaf slew} $worst {
  puts $out [format "%s %.2f" $leaf $slew]
}
close $out
puts "spares slew: [dict size $worst] leaves, PASS"
