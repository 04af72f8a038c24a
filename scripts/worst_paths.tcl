# ============================================================================
# worst_paths.tcl -- five worst paths of one check, mode and corner
# ============================================================================

proc give_up {message} {
  puts "worst paths: FAIL: $message"
  exit 1
}

foreach name {CORNER MODE MODE_SDC CHECK PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set check $::env(CHECK)
set mode  $::env(MODE)
if {$check ni {setup hold}} {
  give_up "CHECK is $check, not setup or hold"
}
if {![dict exists {slow SS fast FF} $::env(CORNER)]} {
  give_up "CORNER is $::env(CORNER), not slow or fast"
}
set corner_tag [dict get {slow SS fast FF} $::env(CORNER)]

# A layout with parasitics needs its netlist, and one without its DEF.
set extracted [expr {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""}]
set inputs [expr {$extracted ? {MODE_SDC LAYOUT_NETLIST LAYOUT_SPEF} : {MODE_SDC LAYOUT_DEF}}]
foreach name $inputs {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    give_up "no file for $name ([expr {[info exists ::env($name)] ? $::env($name) : {not set}}])"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set kit_corner $corner_tag
source [file join [file dirname [info script]] kit_views.tcl]
source [file join [file dirname [info script]] open_outputs.tcl]

# The extracted parasitics name the flat instances as the netlist does, and
# OpenSTA finds almost none of them in a design read from the DEF. A layout
# with parasitics is therefore read from its netlist, and one without from
# its DEF, whose placement gives the estimates.
if {$extracted} {
  read_verilog $::env(LAYOUT_NETLIST)
  link_design spur_canceller
  read_spef $::env(LAYOUT_SPEF)
  set layout "$::env(LAYOUT_NETLIST) with $::env(LAYOUT_SPEF)"
  set parasitics extracted

  # Unused carry outputs of the full adders drive no net and stay without
  # parasitics, 38 of them in run r06, and so do the outputs of the spare
  # gates. Pins on no net are taken off the count.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    give_up "no count of unannotated drivers ([string trim [string range $annotation 0 200]])"
  }
  set unannotated [expr {$unannotated - [open_outputs_in_report $annotation]}]
  if {$unannotated > 100} {
    give_up "$unannotated drivers have no parasitics in $::env(LAYOUT_SPEF)"
  }
} else {
  read_def $::env(LAYOUT_DEF)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set layout $::env(LAYOUT_DEF)
  set parasitics "placement estimate"
}
set_cmd_units -time ps

# A built tree is timed as built, and the port budgets then count from the
# mean clock arrival, as in the flow after the tree. A placed layout has no
# tree, so its clock stays ideal.
set clocks [expr {$parasitics eq "extracted" ? "propagated" : "ideal"}]
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) ne ""} {
  set clocks $::env(CLOCKS)
}
if {$clocks ni {ideal propagated}} {
  give_up "CLOCKS is $clocks, not ideal or propagated"
}
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The timer times the inputs of a gate one by one, as sign-off does, when
# the tool's settings file asks for it.
if {[info exists ::env(VIEW_TIMER_TCL)]} {
  source $::env(VIEW_TIMER_TCL)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set path_count 5
set delay_kind [dict get {setup max hold min} $check]
set name ${check}_${mode}_$::env(CORNER)

# THROUGH_NETS, when set, keeps only the paths through one of the nets that
# it names (patterns allowed), and THROUGH_NAME tags the files and figure:
# the hold edit's record lists the paths through its new and tapped nets.
set through {}
set through_text ""
if {[info exists ::env(THROUGH_NETS)] && $::env(THROUGH_NETS) ne ""} {
  if {![info exists ::env(THROUGH_NAME)] || ![regexp {^\w+$} $::env(THROUGH_NAME)]} {
    give_up "THROUGH_NETS is set, but THROUGH_NAME is not a plain name"
  }
  foreach pattern $::env(THROUGH_NETS) {
    set nets [get_nets -quiet $pattern]
    if {[llength $nets] == 0} {
      give_up "no net $pattern in the design"
    }
    lappend through {*}$nets
  }
  set through [list -through $through]
  set name $::env(THROUGH_NAME)_$name
  set through_text ", through [llength [lindex $through 1]] $::env(THROUGH_NAME) nets"
}
set report_file $::env(PATHS_OUT)/$name.rpt
file mkdir $::env(PATHS_OUT)
file delete $report_file
report_checks -path_delay $delay_kind {*}$through -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -format full -digits 1 -no_line_splits > $report_file
if {![file exists $report_file]} {
  give_up "no report written to $report_file"
}
set file [open $report_file]
set report [read $file]
close $file

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# Each path is cut from the report at its Startpoint line. Every section of
# it must be found and every line of its arrival must parse, or the table
# would rest on part of a path.
set starts [regexp -all -inline -indices -line {^Startpoint: } $report]
if {[llength $starts] == 0} {
  give_up "no path in the report ([string trim [string range $report 0 200]])"
}
set offsets [lmap pair $starts {lindex $pair 0}]
set sections {}
foreach offset $offsets next [lrange $offsets 1 end] {
  set last [expr {$next eq "" ? [string length $report] : $next - 1}]
  lappend sections [string range $report $offset $last]
}
set sections [lrange $sections 0 [expr {$path_count - 1}]]
if {[llength $sections] < $path_count} {
  give_up "the report holds [llength $sections] paths, not $path_count"
}

set rows {}
set rank 0
foreach section $sections {
  incr rank
  foreach {label pattern} {
    "start point"       {^Startpoint: (\S+)}
    "end point"         {^Endpoint: (\S+)}
    "arrival time"      {^\s*(-?[0-9.]+)\s+data arrival time\s*$}
    "required time"     {^\s*(-?[0-9.]+)\s+data required time\s*$}
    "slack"             {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)\s*$}
  } {
    if {![regexp -line $pattern $section -> value]} {
      give_up "path $rank: no $label in the report"
    }
    set found($label) $value
  }

  # The arrival runs from the rule under the column header to the first
  # data arrival line.
  set section_lines [split $section \n]
  set first [lsearch -regexp $section_lines {^-+$}]
  set last  [lsearch -regexp $section_lines {data arrival time}]
  if {$first < 0 || $last < $first} {
    give_up "path $rank: no arrival section in the report"
  }
  set pins {}
  foreach line [lrange $section_lines $first+1 $last-1] {
    if {[regexp {^\s*$} $line]} {
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:([v^])\s+)?(.*\S)\s*$} $line -> delay time edge text]} {
      give_up "path $rank: cannot parse \"$line\""
    }
    if {$edge ne "" && [regexp {^(\S+) \((\S+)\)$} $text -> pin cell]} {
      lappend pins [list $pin $cell $delay $time]
    } elseif {![regexp {^(clock \S+ \((?:rise|fall) edge\)|clock network delay \((?:ideal|propagated)\)|input external delay|time given to startpoint)$} $text]} {
      give_up "path $rank: cannot parse \"$line\""
    }
  }
  if {[llength $pins] < 2} {
    give_up "path $rank: fewer than two pins on the data path"
  }

  # The first pin launches the data, and the last is the end point's input.
  # Each pin between them is a cell output, and its delay holds the wire
  # into that cell.
  set launch [lindex $pins 0 3]
  set data_delay [expr {$found(arrival time) - $launch}]
  set counts [dict create]
  set delays [dict create]
  set cells 0
  foreach pin [lrange $pins 1 end-1] {
    lassign $pin pin_name cell delay
    if {$cell in {in out}} {
      continue
    }
    regsub {_ASAP7_75t_[A-Z]+$} $cell {} type
    dict incr counts $type
    if {![dict exists $delays $type]} {
      dict set delays $type 0.0
    }
    dict set delays $type [expr {[dict get $delays $type] + $delay}]
    incr cells
  }
  # The three cell types with the most delay are listed.
  set ranked [lsort -real -decreasing -stride 2 -index 1 $delays]
  set summary {}
  foreach {type delay} [lrange $ranked 0 5] {
    set share [expr {$data_delay > 0 ? 100.0 * $delay / $data_delay : 0.0}]
    lappend summary [format "%d x %s %.0f%%" [dict get $counts $type] $type $share]
  }
  set end_pin [lindex $pins end 0]
  if {[string first $found(end point) $end_pin] != 0} {
    give_up "path $rank: the last pin $end_pin is not on the end point $found(end point)"
  }
  lappend rows [list $rank $found(slack) $found(start point) $end_pin \
                  [format %.1f $data_delay] $cells [join $summary {, }]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set start_width [tcl::mathfunc::max 11 {*}[lmap row $rows {string length [lindex $row 2]}]]
set end_width   [tcl::mathfunc::max 9 {*}[lmap row $rows {string length [lindex $row 3]}]]
set columns "%-4s %8s  %-${start_width}s  %-${end_width}s %8s %5s  %s"
set lines [list \
  "worst $check paths, mode $mode, corner $corner_tag, $parasitics, clocks $clocks$through_text" \
  "layout $layout" \
  [format $columns rank slack_ps "start point" "end pin" data_ps cells "cells on the data path (count x type, share of data delay)"]]
foreach row $rows {
  lassign $row rank slack start end data_delay cells summary
  lappend lines [format $columns $rank [format %+.1f $slack] $start $end $data_delay $cells $summary]
}
set file [open $::env(PATHS_OUT)/$name.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts [format "FIGURE worst_%s_ps %.1f" $name [lindex $rows 0 1]]
exit 0
