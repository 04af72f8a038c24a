# ============================================================================
# estimate.tcl -- setup timing of the hold edit before routing
# ============================================================================
# Release 1.4's parasitics hold for every net that the fix leaves alone.
# The new nets, the tapped nets and the nets that lose a pin take the
# estimated networks of MAP_ESTIMATE_SPEF, read after the change.

source [file join [file dirname [info script]] apply.tcl]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(MAP_DB)
set block [ord::get_db_block]
read_spef $::env(MAP_SPEF)
set ::clock_tree_built 1
read_sdc constraints/spur_canceller.func.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
if {[info exists ::env(ECO_TIMER_TCL)]} {
  source $::env(ECO_TIMER_TCL)
}

proc sta_pin {iterm} {
  get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc value {pin property} {
  set found [get_property $pin $property]
  if {![string is double -strict $found] || abs($found) > 1e6} {
    return inf
  }
  return $found
}

# ---- tapped nets ----
# Every existing net that the change connects a pin to
set tapped {}
set file [open $::env(MAP_CHANGE)]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "connect" && ![string match hold_edit_* [lindex $words 3]]} {
    lappend tapped [lindex $words 3]
  }
}
close $file
set tapped [lsort -unique $tapped]

# ---- before ----
set wns_before [expr {[sta::worst_slack_cmd max] * 1e12}]
foreach name $tapped {
  set net [$block findNet $name]
  set loads($name) {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver($name) [sta_pin $iterm]
    } else {
      lappend loads($name) [sta_pin $iterm]
    }
  }
  set slack_before($name) [value $driver($name) slack_max]
  set arrival_before($name) [value $driver($name) arrival_max]
  foreach pin $loads($name) {
    set load_before($pin) [value $pin arrival_max]
  }
}

# ---- change ----
if {[hold_edit_apply $block $::env(MAP_CHANGE)] > 0} {
  puts "hold edit estimate: FAIL, the change does not apply"
  exit 1
}
read_spef $::env(MAP_ESTIMATE_SPEF)

# ---- after ----
# A tap's added delay is the largest rise in arrival at its driver or at
# a load that it keeps.
set out [open $::env(MAP_TIMING) w]
set worst inf
set wns_after [expr {[sta::worst_slack_cmd max] * 1e12}]
foreach name $tapped {
  set added [expr {[value $driver($name) arrival_max] - $arrival_before($name)}]
  foreach pin $loads($name) {
    if {[get_nets -quiet -of_objects $pin] ne "" && [get_full_name [get_nets -of_objects $pin]] eq [get_full_name [get_nets -of_objects $driver($name)]]} {
      set added [expr {max($added, [value $pin arrival_max] - $load_before($pin))}]
    }
  }
  set slack [value $driver($name) slack_max]
  set worst [expr {min($worst, $slack)}]
  puts $out [format "tap %s %.1f %.1f %.1f" $name $added $slack_before($name) $slack]
}
foreach net [$block getNets] {
  if {![string match hold_edit_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [value [sta_pin $iterm] slack_max]
      set worst [expr {min($worst, $slack)}]
      puts $out [format "net %s %.1f" [$net getName] $slack]
    }
  }
}
puts $out [format "wns %.1f %.1f" $wns_before $wns_after]
puts $out [format "fix %.1f" $worst]
close $out

report_checks -path_delay max -through [get_nets hold_edit_*] -group_path_count 5 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 1 > $::env(MAP_PATHS)

set margin $::env(MAP_MARGIN)
puts [format "hold edit estimate: worst slack through the fix %.1f ps, block %.1f ps (release 1.4 %.1f ps)" \
        $worst $wns_after $wns_before]
if {$worst < $margin} {
  puts [format "hold edit estimate: FAIL, %.1f ps under the margin of %.1f ps" $worst $margin]
  exit 1
}
puts "hold edit estimate: PASS"
