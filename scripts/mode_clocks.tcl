# ============================================================================
# mode_clocks.tcl -- registers without a clock in one sign-off mode
# ============================================================================
# Run by the timing tool on a netlist with CLOCK_NETLIST, DESIGN, MODE and
# MODE_SDC set, MODE_SDC being that mode's sign-off constraints. The timer
# stops a clock at a cell whose clock arc a constant disables, such as a
# clock gate whose test enable is held at 1 by case analysis, and leaves
# every register behind that cell without a clock and untimed. A fault is
# written for each register clock pin that the timer finds without a clock,
# for each cell whose clock arc a constant or another setting disables, and
# for each register behind such a cell. The check ends with PASS only when it found no fault and
# read every line of both reports.
#
# With CLOCK_SPEF set, the parasitics of the routed netlist are read, the
# clock is propagated, and in mode shift the worst setup and hold slack
# from scan_en are reported at the corner CLOCK_CORNER (SS or FF). There a
# fault is also written when scan_en reaches no timed endpoint or misses.

set netlist $::env(CLOCK_NETLIST)
set design  $::env(DESIGN)
set mode    $::env(MODE)
set sdc     $::env(MODE_SDC)
set spef    [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set faults  {}

# ---- design ----
set kit_corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
source [file join [file dirname [info script]] kit_views.tcl]
read_verilog $netlist
link_design $design
if {$spef ne ""} {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $sdc
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
}
puts "mode clocks: $mode at $kit_corner, $sdc on $netlist[expr {$spef ne "" ? " with $spef" : ""}]"

# ---- register clock pins that no clock reaches ----
# The report is a count followed by one pin a line.
with_output_to_variable report { check_setup -verbose -no_clock }
set counted 0
set listed  0
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set counted $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    incr listed
    lappend faults "register clock pin without a clock: $pin"
  } elseif {[string trim $line] ne ""} {
    lappend faults "unread line of the clock check: $line"
  }
}
if {$listed != $counted} {
  lappend faults "the clock check counted $counted pins and listed $listed"
}
puts "mode clocks: $listed register clock pins without a clock"
puts "FIGURE unclocked_register_pins $listed"

# ---- clock arcs that are disabled ----
# A cell arc reads 'INSTANCE FROM TO [when: CONDITION] REASON...', a wire
# edge 'DRIVER LOAD REASON...', in which the load is a pin of an instance.
# A cell arc stops a clock when its source pin carries a clock and its end
# is an output of the cell; the timing checks of a register or clock gate
# end on an input and are left aside.
proc register_loads {pin} {
  # Register clock pins behind an output pin, through buffers and inverters.
  set found {}
  set front [list $pin]
  set seen  [dict create]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[get_property $load is_register_clock]} {
          lappend found $name
          continue
        }
        set cell [get_cells -of_objects $load]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer] ||
            [get_property [get_lib_cells -of_objects $cell] is_inverter]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
        }
      }
    }
    set front $next
  }
  return $found
}

with_output_to_variable report { report_disabled_edges }
set arcs     0
set edges    0
set stopped  0
set behind   [dict create]
set gates    [dict create]
foreach line [split $report \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+) (\S+) (\S+)(.*)$} $line -> first second third rest]} {
    lappend faults "unread line of the disabled edges: $line"
    continue
  }
  if {[string first / $second] >= 0} {
    incr edges
    continue
  }
  incr arcs
  set from [get_pins -quiet $first/$second]
  set to   [get_pins -quiet $first/$third]
  if {$from eq "" || $to eq ""} {
    lappend faults "unread line of the disabled edges: $line"
    continue
  }
  if {[get_property $to direction] ne "output" || [llength [get_property $from clocks]] == 0} {
    continue
  }
  incr stopped
  dict set gates $first "$second to $third[string trimright $rest]"
  foreach register [register_loads $to] {
    dict set behind $register "$first $second to $third[string trimright $rest]"
  }
}
# Each disabled clock arc is a fault of its own, also where no register lies
# behind it through buffers and inverters, such as a gate that only drives
# further gates.
dict for {register arc} $behind {
  lappend faults "register behind a disabled clock arc: $register ($arc)"
}
dict for {cell arc} $gates {
  lappend faults "clock arc disabled: $cell $arc"
}
puts "FIGURE registers_behind_disabled_clock_arcs [dict size $behind]"
puts "mode clocks: $arcs disabled cell arcs and $edges wire edges read, $stopped clock arcs disabled on [dict size $gates] cells, [dict size $behind] registers behind them"

# ---- scan enable ----
# In mode shift scan_en is an input with a budget, timed to the scan enable
# pin of every scan flop and clock gate.
if {$spef ne "" && $mode eq "shift"} {
  foreach {delay figure} {max scan_en_setup_slack_ps min scan_en_hold_slack_ps} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      lappend faults "no timed path from scan_en ($delay)"
      continue
    }
    set slack [expr {[sta::time_sta_ui [[lindex $ends 0] slack]]}]
    set end   [get_full_name [[lindex $ends 0] pin]]
    puts "FIGURE $figure [format %.1f $slack]"
    puts "mode clocks: worst $delay path from scan_en ends at $end, slack [format %.1f $slack] ps"
    if {$slack < 0} {
      lappend faults "scan_en misses $delay at $end by [format %.1f [expr {-$slack}]] ps"
    }
  }
}

# ---- verdict ----
foreach fault [lrange $faults 0 19] {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  puts "mode clocks: $mode, [llength $faults] faults"
  puts FAIL
  exit 1
}
puts "mode clocks: $mode, no faults"
puts PASS
