# ============================================================================
# check_timing_model.tcl -- block timing model against flat timing
# ============================================================================

proc give_up {message} {
  puts "timing model: cannot run: $message"
  puts FAIL
  exit 1
}

foreach name {SIDE MODE CORNER VIEWS_DIR SDC OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set side   $::env(SIDE)
set mode   $::env(MODE)
set corner $::env(CORNER)
set views  $::env(VIEWS_DIR)
set sdc    $::env(SDC)
set design spur_canceller
set name   $design
if {[info exists ::env(VIEW_NAME)] && $::env(VIEW_NAME) ne ""} {
  set name $::env(VIEW_NAME)
}
if {$side ni {flat model} || $mode ni {func shift} || $corner ni {slow fast}} {
  give_up "SIDE must be flat or model, MODE func or shift, and CORNER slow or fast"
}
set corner_tag [dict get {slow SS fast FF} $corner]
set library    ${name}_${mode}_$corner
set figures    $::env(OUT_DIR)/${mode}_${corner}_flat.txt

# Both figures must agree within 10 ps, 1% of the functional period.
set limit 10.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set kit_corner $corner_tag
source [file join [file dirname [info script]] kit_views.tcl]

if {$side eq "flat"} {
  foreach view [list $views/$name.v $views/${name}_$corner.spef] {
    if {![file exists $view]} { give_up "no $view" }
  }
  read_verilog $views/$name.v
  link_design $design
} else {
  set model_lib $views/$library.lib
  foreach view [list $model_lib $views/$name.lef $figures] {
    if {![file exists $view]} { give_up "no $view" }
  }
  read_lef $views/$name.lef
  read_liberty $model_lib
  set cell [get_lib_cells -quiet $library/$design]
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
  set wrapper $::env(OUT_DIR)/${library}_wrapper.v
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
# rst_n is bounded without clock latency, which a Liberty arc cannot carry,
# so that bound is left out on both sides and the pin is compared at its
# port budget. The kept commands are passed on by eval, because the timer's
# SDC reader stopped on {*} inside this procedure.
rename set_max_delay ::sdc_set_max_delay
set left_out 0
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
rename set_max_delay {}
rename ::sdc_set_max_delay set_max_delay
if {$side eq "flat"} {
  read_spef $views/${name}_$corner.spef
}

# Both sides are timed with the timer settings of the session that wrote the
# models, which time the inputs of a gate one by one, as sign-off does.
if {[info exists ::env(VIEW_TIMER_TCL)]} {
  source $::env(VIEW_TIMER_TCL)
}
puts "timing model: $side side at $corner_tag in mode $mode, $left_out commands of $sdc left out"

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

# Every port is compared on its own. Interfaces are the port groups by name
# prefix (rx_, ref_, clean_, rst_), and scan_en, scan_in and scan_out each on
# its own, and the table gives the worst of each group.
proc port_group {name} {
  set group $name
  regexp {^([a-z]+)_} $name -> group
  if {$group eq "scan"} {
    regexp {^(\w+)} $name -> group
  }
  return $group
}

set output_delay [dict get {slow max fast min} $corner]
set results {}
foreach port [get_ports *] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  set name [get_full_name $port]
  dict set results $name listed 1
  foreach {figure delay} {setup max hold min} {
    lassign [worst_path $port $delay] slack arrival
    if {$slack eq ""} continue
    dict set results $name $figure $slack
    if {$delay eq $output_delay && [get_property $port direction] eq "output"} {
      dict set results $name output $arrival
    }
  }
}

if {$side eq "flat"} {
  set file [open $figures w]
  puts $file "mode $mode corner $corner sdc $sdc"
  dict for {name values} $results {
    dict for {figure value} $values {
      puts $file "$name $figure $value"
    }
  }
  close $file
  puts "timing model: flat figures of [dict size $results] ports written to $figures"
  puts PASS
  exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set flat_results {}
set file [open $figures r]
set header [gets $file]
if {$header ne "mode $mode corner $corner sdc $sdc"} {
  give_up "$figures is for '$header', not for $mode, $corner and $sdc"
}
set number {-?\d+(?:\.\d+)?(?:e[-+]?\d+)?}
while {[gets $file line] >= 0} {
  if {[regexp "^(\\S+) (listed|setup|hold|output) ($number)\$" $line -> name figure value]} {
    dict set flat_results $name $figure $value
  } else {
    close $file
    give_up "unparsed line in $figures: $line"
  }
}
close $file

# rst_n is asynchronous at the pin, so both modes cut its hold check. The
# func mode holds scan_en and cuts the scan data ports.
set expected_none {{rst hold}}
if {$mode eq "func"} {
  lappend expected_none {scan_en setup} {scan_en hold} {scan_in setup} {scan_in hold} \
    {scan_out setup} {scan_out hold}
}

# A later value is worse for a clock-to-output at SS, an earlier one at FF
# and for slack.
proc worse {figure a b} {
  if {$figure eq "output" && $::output_delay eq "max"} {
    return [expr {$a > $b}]
  }
  expr {$a < $b}
}

set faults {}
set members {}
foreach name [lsort -unique [concat [dict keys $flat_results] [dict keys $results]]] {
  set group [port_group $name]
  if {![dict exists $flat_results $name] || ![dict exists $results $name]} {
    lappend faults "$group: port $name is missing on one side"
    continue
  }
  dict lappend members $group $name
}

puts ""
puts "Timing model against flat timing at $corner_tag in mode $mode (limit $limit ps for each port)"
puts [format "%-10s %-7s %10s %10s %10s %7s %7s" interface figure model flat difference model flat]
puts [format "%-10s %-7s %10s %10s %10s %7s %7s" "" "" worst worst "worst" ports ports]
foreach group [lsort [dict keys $members]] {
  set figures_found 0
  set figures_cut   0
  foreach figure {setup hold output} {
    set worst {model "" flat ""}
    set count {model 0 flat 0}
    set difference ""
    set misses {}
    foreach name [dict get $members $group] {
      set pair {}
      foreach from {model flat} table [list $results $flat_results] {
        if {![dict exists $table $name $figure]} continue
        set value [dict get $table $name $figure]
        dict set pair $from $value
        dict incr count $from
        if {[dict get $worst $from] eq "" || [worse $figure $value [dict get $worst $from]]} {
          dict set worst $from $value
        }
      }
      if {[dict size $pair] == 1} {
        lappend faults "$group $figure: $name has a path on one side only"
      } elseif {[dict size $pair] == 2} {
        set port_difference [expr {[dict get $pair model] - [dict get $pair flat]}]
        if {$difference eq "" || abs($port_difference) > abs($difference)} {
          set difference $port_difference
        }
        if {abs($port_difference) > $limit} {
          lappend misses "$name by [format %.1f $port_difference] ps"
        }
      }
    }
    if {[dict get $count model] == 0 && [dict get $count flat] == 0} {
      if {$figure eq "output"} continue
      if {[list $group $figure] in $expected_none} {
        puts [format "%-10s %-7s %10s %10s %10s %7d %7d" $group $figure none none cut 0 0]
        incr figures_cut
        continue
      }
      lappend faults "$group $figure: no path on either side"
      continue
    }
    incr figures_found
    set shown {}
    foreach from {model flat} {
      set value [dict get $worst $from]
      lappend shown [expr {$value eq "" ? "none" : [format %.1f $value]}]
    }
    lappend shown [expr {$difference eq "" ? "-" : [format %.1f $difference]}]
    puts [format "%-10s %-7s %10s %10s %10s %7d %7d" $group $figure {*}$shown \
            [dict get $count model] [dict get $count flat]]
    if {[llength $misses]} {
      set listed [lrange $misses 0 2]
      if {[llength $misses] > 3} {
        lappend listed "and [expr {[llength $misses] - 3}] more"
      }
      lappend faults "$group $figure: model and flat differ at [join $listed {, }]"
    }
  }
  if {$figures_found == 0 && $figures_cut == 0} {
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
