# ============================================================================
# fix_paths.tcl -- worst paths through the hold edit's new nets, routed
# ============================================================================
# Times the routed layout of the hold edit (its netlist with its extracted
# SPEF, clocks propagated) in one mode at one corner, and lists the five
# worst paths of one check that run through a net that the fix added
# (hold_edit_*), or through the nets named in FIX_NETS. Run by the timing tool of tools/tools.mk with
#   LAYOUT_NETLIST, LAYOUT_SPEF  the fix's 6_final.v and 6_final.spef
#   MODE_SDC                     constraints/spur_canceller.MODE.sdc
#   CHECK, CORNER                setup or hold, slow or fast
#   PATHS_OUT                    folder of the report
# and VIEW_TIMER_TCL as for the views. It fails when an input is missing,
# when no path runs through the fix or when a line of a path cannot be read.

proc give_up {message} {
  puts "fix paths: FAIL: $message"
  exit 1
}

foreach name {LAYOUT_NETLIST LAYOUT_SPEF MODE_SDC CHECK CORNER PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach name {LAYOUT_NETLIST LAYOUT_SPEF MODE_SDC} {
  if {![file exists $::env($name)]} {
    give_up "no file $::env($name) for $name"
  }
}
set check $::env(CHECK)
if {$check ni {setup hold}} {
  give_up "CHECK is $check, not setup or hold"
}
if {![dict exists {slow SS fast FF} $::env(CORNER)]} {
  give_up "CORNER is $::env(CORNER), not slow or fast"
}
set kit_corner [dict get {slow SS fast FF} $::env(CORNER)]

set scripts [file join [file dirname [info script]] .. .. scripts]
source [file join $scripts kit_views.tcl]

read_verilog $::env(LAYOUT_NETLIST)
link_design spur_canceller
read_spef $::env(LAYOUT_SPEF)
set_cmd_units -time ps

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_TIMER_TCL)]} {
  source $::env(VIEW_TIMER_TCL)
}

# FIX_NETS, when set, names other nets to pass through: the existing nets
# that the fix taps, whose added stubs load their drivers.
set kind fix
set pattern hold_edit_*
if {[info exists ::env(FIX_NETS)] && $::env(FIX_NETS) ne ""} {
  set kind tapped
  set pattern $::env(FIX_NETS)
}
set nets [get_nets -quiet $pattern]
if {[llength $nets] != [llength $pattern] && $kind eq "tapped"} {
  give_up "[llength $nets] of the [llength $pattern] nets of FIX_NETS are in the netlist"
}
if {[llength $nets] == 0} {
  give_up "the netlist has no net $pattern"
}

regsub {^spur_canceller\.} [file rootname [file tail $::env(MODE_SDC)]] {} mode
set name ${kind}_${check}_${mode}_$::env(CORNER)
set report_file [file join $::env(PATHS_OUT) $name.rpt]
file mkdir $::env(PATHS_OUT)
file delete $report_file
report_checks -path_delay [dict get {setup max hold min} $check] -through $nets \
  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format full -digits 1 \
  -no_line_splits > $report_file

set file [open $report_file]
set report [read $file]
close $file
set starts [regexp -all -inline -indices -line {^Startpoint: } $report]
if {[llength $starts] == 0} {
  give_up "no path through the fix in $report_file"
}
set offsets [lmap pair $starts {lindex $pair 0}]
puts [format "fix paths: %s in mode %s at %s, through %d %s nets" $check $mode $kit_corner [llength $nets] $kind]
set rank 0
foreach offset $offsets next [lrange $offsets 1 end] {
  incr rank
  set last [expr {$next eq "" ? [string length $report] : $next - 1}]
  set section [string range $report $offset $last]
  foreach {label pattern} {
    start {^Startpoint: (\S+)}
    end   {^Endpoint: (\S+)}
    slack {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)\s*$}
  } {
    if {![regexp -line $pattern $section -> value]} {
      give_up "path $rank: no $label line"
    }
    set found($label) $value
  }
  puts [format "  %d  %+7.1f ps  %s -> %s" $rank $found(slack) $found(start) $found(end)]
}
puts "fix paths: report in $report_file"
