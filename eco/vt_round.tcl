# ============================================================================
# vt_round.tcl -- one threshold-voltage step on cells with setup slack
# ============================================================================
# Cells go one flavour up, from ECO_FROM to ECO_TO, wherever setup at SS in
# mode func keeps ECO_SETUP_MARGIN (ps) around them.

set env(ECO_CORNER) slow
set env(ECO_MODE)   func
source [file join [file dirname [info script]] design.tcl]

set from   $::env(ECO_FROM)
set to     $::env(ECO_TO)
set margin $::env(ECO_SETUP_MARGIN)

# A swap is judged one cell beyond itself, so it must leave 1 ps over the
# margin for the slew that travels further.
set swap_margin [expr {$margin + 1.0}]
set suffix _ASAP7_75t_

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return ""
}

# Leakage of each instance, in uW at the session's corner
proc instance_leakage {cells} {
  with_output_to_variable report { report_power -instances $cells -digits 6 }
  set leakage [dict create]
  foreach line [split $report \n] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
      dict set leakage [string map {\\ {}} [lindex $line 4]] [expr {[lindex $line 2] * 1e6}]
    }
  }
  return $leakage
}

proc leakage_by_flavour {} {
  set cells [dict create SL {} L {} R {}]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    set vt [flavour $master]
    if {$vt eq "" || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
    dict lappend cells $vt [get_cells -quiet [$inst getName]]
  }
  set result [dict create]
  foreach vt {SL L R} {
    set total 0.0
    dict for {name value} [instance_leakage [dict get $cells $vt]] {
      set total [expr {$total + $value}]
    }
    dict set result $vt [list [llength [dict get $cells $vt]] $total]
  }
  return $result
}

proc report_leakage {label} {
  set total 0.0
  dict for {vt figures} [leakage_by_flavour] {
    lassign $figures count leakage
    puts [format "ECO %-7s %-2s %6d cells %9.3f uW at SS" $label $vt $count $leakage]
    set total [expr {$total + $leakage}]
  }
  puts [format "ECO %-7s total           %9.3f uW at SS" $label $total]
}

# Worst setup slack of a pin, with unconstrained pins taken as met
proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

# The swapped cell's own outputs, the drivers of its inputs, whose other
# loads see the new input capacitance, and the outputs of its loads, whose
# slew is the worst of all their inputs and so reaches paths that never pass
# through the swapped cell
proc affected_pins {cell} {
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set pins $outputs
  set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == input"]]
  if {[llength $nets] > 0} {
    set pins [concat $pins [get_pins -quiet -of_objects $nets -filter "direction == output"]]
  }
  set nets [get_nets -quiet -of_objects $outputs]
  if {[llength $nets] > 0} {
    set loads [get_cells -quiet -of_objects [get_pins -quiet -of_objects $nets -filter "direction == input"]]
    if {[llength $loads] > 0} {
      set pins [concat $pins [get_pins -quiet -of_objects $loads -filter "direction == output"]]
    }
  }
  return $pins
}

proc worst_slack {pins} {
  set worst 1e6
  foreach pin $pins {
    set slack [pin_slack $pin]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ---- candidates ----
# Registers, clock gates, the clock tree and the port cells stay as they are,
# and physical cells carry no logic.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}

set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[flavour $master] ne $from || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  set target [regsub "${suffix}${from}\$" $master "${suffix}${to}"]
  if {[[ord::get_db] findMaster $target] eq "NULL"} {
    continue
  }
  set cell [get_cells [$inst getName]]
  if {[get_property [get_lib_cells */$master] is_sequential]} {
    continue
  }
  set skip 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[dict exists $clock_nets [$net getName]] || [llength [$net getBTerms]] > 0} {
      set skip 1
      break
    }
  }
  if {$skip || [$inst isDoNotTouch]} {
    continue
  }
  lappend candidates [list $inst $cell $master $target]
}
puts "ECO step $from to $to: [llength $candidates] candidates, setup margin $margin ps"
report_leakage before
report_worst_slack -max
report_worst_slack -min

# ---- swaps ----
set leakage [instance_leakage [lmap candidate $candidates {lindex $candidate 1}]]
set ordered [lsort -real -decreasing -index 0 [lmap candidate $candidates {
  list [dict get $leakage [get_full_name [lindex $candidate 1]]] {*}$candidate
}]]

set swapped {}
set kept 0
foreach entry $ordered {
  lassign $entry cell_leakage inst cell master target
  set pins [affected_pins $cell]
  if {[worst_slack $pins] < $swap_margin} {
    incr kept
    continue
  }
  replace_cell $cell $target
  if {[worst_slack $pins] < $swap_margin} {
    replace_cell $cell $master
    incr kept
  } else {
    dict set swapped [$inst getName] $master
  }
}
puts "ECO step $from to $to: [dict size $swapped] swapped, $kept kept"

# ---- paths under the margin ----
# The checks above look one cell beyond the swap. Where slew or load carries
# the change further, the swapped cells on each path under the margin, and
# then those beside it (loads of its nets and drivers of its cells' other
# inputs), go back, the slowest stage first, until the path meets it again.
proc worst_ps {} {
  expr {[sta::worst_slack_cmd max] * 1e12}
}

proc path_stages {points} {
  set on_path {}
  set beside {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      if {$previous ne ""} {
        lappend on_path [list [expr {$arrival - $previous}] [get_full_name $cell]]
      }
      set nets [get_nets -quiet -of_objects $pin]
      set neighbours [get_cells -quiet -of_objects [get_pins -quiet -of_objects $nets -filter "direction == input"]]
      set inputs [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == input"]]
      if {[llength $inputs] > 0} {
        set neighbours [concat $neighbours [get_cells -quiet -of_objects [get_pins -quiet -of_objects $inputs -filter "direction == output"]]]
      }
      foreach neighbour $neighbours {
        lappend beside [list 0.0 [get_full_name $neighbour]]
      }
    }
    set previous $arrival
  }
  return [concat [lsort -real -decreasing -index 0 $on_path] $beside]
}

# The slack of a path end counts the clock reconvergence credit, which a
# pin's slack can miss by a fraction of a picosecond.
proc end_slack {pin} {
  set path_end [find_timing_paths -path_delay max -to $pin]
  if {[llength $path_end] == 0} {
    return 1e6
  }
  get_property [lindex $path_end 0] slack
}

set reverted 0
while {[worst_ps] < $margin} {
  set before $reverted
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $ends {
    set points [get_property $path_end points]
    set end_pin [get_property [lindex $points end] pin]
    if {[end_slack $end_pin] >= $margin} {
      continue
    }
    foreach stage [path_stages $points] {
      set name [lindex $stage 1]
      if {![dict exists $swapped $name]} {
        continue
      }
      replace_cell [get_cells $name] [dict get $swapped $name]
      dict unset swapped $name
      incr reverted
      if {[end_slack $end_pin] >= $margin} {
        break
      }
    }
  }
  if {$reverted == $before} {
    break
  }
}
puts "ECO step $from to $to: $reverted swaps taken back on paths under the margin"

# ---- electrical limits ----
# A slower cell also drives a slower edge. Any swapped cell that drives a
# pin over its slew or capacitance limit goes back.
proc limit_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set violators [limit_violators]
puts "ECO step $from to $to: [llength $violators] pins over a slew, capacitance or fanout limit"
foreach pin $violators {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    set name [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $swapped $name]} {
      set master [dict get $swapped $name]
      replace_cell [get_cells $name] $master
      dict unset swapped $name
      puts "ECO step $from to $to: $name back to $master for $pin"
    }
  }
}
if {[llength [limit_violators]] > 0} {
  puts "ECO step $from to $to: FAIL, limits still violated"
  exit 1
}

# ---- result ----
report_leakage after
report_worst_slack -max
report_worst_slack -min
if {[worst_ps] < $margin} {
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  puts [format "ECO step %s to %s: FAIL, worst setup slack %.2f ps under the margin" $from $to [worst_ps]]
  exit 1
}
write_db $::env(ECO_OUT)
