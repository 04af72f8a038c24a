# ============================================================================
# check_timing_model.tcl -- block timing model against flat timing
# ============================================================================

proc give_up {message} {
  puts "timing model: cannot run: $message"
  puts FAIL
  exit 1
}

foreach name {SIDE CORNER VIEWS_DIR SDC OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set side   $::env(SIDE)
set corner $::env(CORNER)
set views  $::env(VIEWS_DIR)
set sdc    $::env(SDC)
set design spur_canceller
if {$side ni {flat model} || $corner ni {slow fast}} {
  give_up "SIDE must be flat or model, and CORNER slow or fast"
}
set corner_tag [dict get {slow SS fast FF} $corner]
set figures    $::env(OUT_DIR)/${corner}_flat.txt

# Both figures must agree within 10 ps, 1% of the functional period.
set limit 10.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set kit_corner $corner_tag
source [file join [file dirname [info script]] kit_views.tcl]

if {$side eq "flat"} {
  foreach view [list $views/$design.v $views/${design}_$corner.spef] {
    if {![file exists $view]} { give_up "no $view" }
  }
  read_verilog $views/$design.v
  link_design $design
} else {
  set model_lib $views/${design}_$corner.lib
  foreach view [list $model_lib $views/$design.lef $figures] {
    if {![file exists $view]} { give_up "no $view" }
  }
  read_lef $views/$design.lef
  read_liberty $model_lib
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} { give_up "$model_lib holds no cell $design" }

  # One instance with every port passed through
  set declarations {}
  set connections  {}
  set names        {}
  set bus_bits      [dict create]
  set bus_direction [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set name  [$port name]
    set range ""
    if {[$port is_bus]} {
      regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
    } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      # A timer that lists the bits of a bus one by one
      dict lappend bus_bits $base $bit
      dict set bus_direction $base $direction
      continue
    }
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections  "    .$name\($name\)"
  }
  $ports finish
  dict for {base bits} $bus_bits {
    set bits [lsort -integer $bits]
    lappend names $base
    lappend declarations "  [dict get $bus_direction $base] \[[lindex $bits end]:[lindex $bits 0]\] $base;"
    lappend connections  "    .$base\($base\)"
  }
  set wrapper $::env(OUT_DIR)/${design}_wrapper.v
  set file [open $wrapper w]
  puts $file "module ${design}_wrapper ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $design u_block ("
  puts $file "[join $connections ,\n]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_wrapper
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The func mode cuts the scan ports whole, because the shift mode times them,
# and bounds rst_n without clock latency, which a Liberty arc cannot carry.
# Both are left out on both sides, so every interface is compared at its
# functional budget. The kept ones are passed on by eval, because the timer's
# SDC reader stopped on {*} inside these procedures.
rename set_false_path ::sdc_set_false_path
rename set_max_delay  ::sdc_set_max_delay
set left_out 0
proc set_false_path {args} {
  if {"-setup" in $args || "-hold" in $args} {
    return [eval ::sdc_set_false_path $args]
  }
  incr ::left_out
}
proc set_max_delay {args} {
  if {"-ignore_clock_latency" ni $args} {
    return [eval ::sdc_set_max_delay $args]
  }
  incr ::left_out
}

# Port delays count from the clock at the clk port on both sides, because the
# model hides the registers that a reference pin would name. The clock is
# therefore propagated only after the constraints are read.
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach command {set_false_path set_max_delay} {
  rename $command {}
  rename ::sdc_$command $command
}
if {$side eq "flat"} {
  read_spef $views/${design}_$corner.spef
}
puts "timing model: $side side at $corner_tag, $left_out exceptions of $sdc left out"

# ----------------------------------------------------------------------------
# Figures by port
# ----------------------------------------------------------------------------
# Each search frees the paths of the one before, so its figures are taken at
# once. The clock-to-output is the latest arrival at SS and the earliest at
# FF, which the parent's hold depends on.
proc worst_path {port delay} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slack   ""
  set arrival ""
  foreach end [find_timing_paths $direction $port -path_delay $delay -group_path_count 1] {
    set path_slack [sta::time_sta_ui [$end slack]]
    if {$slack eq "" || $path_slack < $slack} {
      set slack   $path_slack
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
    }
  }
  list $slack $arrival
}

# Interfaces are the port groups by name prefix (rx_, ref_, clean_, scan_,
# rst_). Each figure is the worst over the group, with the count of ports
# that have a path.
set output_delay [dict get {slow max fast min} $corner]
set results {}
foreach port [get_ports *] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  set name [get_full_name $port]
  set group $name
  regexp {^([a-z]+)_} $name -> group
  foreach {figure delay} {setup max hold min} {
    lassign [worst_path $port $delay] slack arrival
    if {$slack eq ""} continue
    dict incr results "$group $figure ports"
    if {![dict exists $results "$group $figure value"] || $slack < [dict get $results "$group $figure value"]} {
      dict set results "$group $figure value" $slack
    }
    if {$delay eq $output_delay && [get_property $port direction] eq "output"} {
      dict incr results "$group output ports"
      set key "$group output value"
      if {![dict exists $results $key] || ($delay eq "max" ? $arrival > [dict get $results $key] : $arrival < [dict get $results $key])} {
        dict set results $key $arrival
      }
    }
  }
  dict incr results "$group ports"
}

if {$side eq "flat"} {
  set file [open $figures w]
  puts $file "corner $corner sdc $sdc"
  dict for {key value} $results {
    puts $file "$key $value"
  }
  close $file
  puts "timing model: flat figures written to $figures"
  puts PASS
  exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set flat_results {}
set file [open $figures r]
set header [gets $file]
if {$header ne "corner $corner sdc $sdc"} {
  give_up "$figures is for '$header', not for $corner and $sdc"
}
while {[gets $file line] >= 0} {
  if {[regexp {^(\w+) (ports|(?:setup|hold|output) (?:ports|value)) (-?[\d.]+(?:e[-+]?\d+)?)$} $line -> group key value]} {
    dict set flat_results "$group $key" $value
  } else {
    close $file
    give_up "unparsed line in $figures: $line"
  }
}
close $file

# rst_n is asynchronous at the pin, so the func mode cuts its hold check.
set expected_none {{rst hold}}

set faults {}
set groups [lsort -unique [lmap key [concat [dict keys $flat_results] [dict keys $results]] {lindex $key 0}]]
puts ""
puts "Timing model against flat timing at $corner_tag (limit $limit ps; ps, ports with a path)"
puts [format "%-10s %-7s %10s %10s %10s %7s %7s" interface figure model flat difference model flat]
foreach group $groups {
  if {![dict exists $flat_results "$group ports"] || ![dict exists $results "$group ports"]} {
    lappend faults "$group: the interface is missing on one side"
    continue
  }
  set figures_found 0
  foreach figure {setup hold output} {
    foreach from {model flat} table [list $results $flat_results] {
      set $from [expr {[dict exists $table "$group $figure value"] ? [dict get $table "$group $figure value"] : ""}]
      set ${from}_ports [expr {[dict exists $table "$group $figure ports"] ? [dict get $table "$group $figure ports"] : 0}]
    }
    if {$model eq "" && $flat eq ""} {
      if {$figure eq "output" || [list $group $figure] in $expected_none} continue
      lappend faults "$group $figure: no path on either side"
      continue
    }
    incr figures_found
    if {$model eq "" || $flat eq ""} {
      puts [format "%-10s %-7s %10s %10s %10s %7d %7d" $group $figure \
              [expr {$model eq "" ? "none" : [format %.1f $model]}] \
              [expr {$flat eq "" ? "none" : [format %.1f $flat]}] - $model_ports $flat_ports]
      lappend faults "$group $figure: a path on one side only"
      continue
    }
    set difference [expr {$model - $flat}]
    puts [format "%-10s %-7s %10.1f %10.1f %10.1f %7d %7d" $group $figure $model $flat $difference $model_ports $flat_ports]
    if {abs($difference) > $limit} {
      lappend faults "$group $figure: model and flat differ by [format %.1f $difference] ps"
    }
    if {$model_ports != $flat_ports} {
      lappend faults "$group $figure: $model_ports ports with a path in the model, $flat_ports flat"
    }
  }
  if {$figures_found == 0} {
    lappend faults "$group: no path"
  }
}

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  puts FAIL
  exit 1
}
puts PASS
exit 0
