# ============================================================================
# idle_power.tcl -- standard-cell power of the full and idle windows
# ============================================================================

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
set kit_corner TT
source [file join [file dirname [info script]] kit_views.tcl]
source [file join [file dirname [info script]] open_outputs.tcl]

read_def $::env(LAYOUT_DEF)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

if {$::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)

  # A SPEF reader that cannot match the layout's names only warns and leaves
  # those nets without wires, so more than 1% of drivers unannotated fails.
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "ERROR no parasitic annotation report"
    exit 1
  }
  set nets [llength [get_nets *]]

  # A spare gate's output is on no net, and the report counts it among the
  # unannotated drivers, so open outputs are taken off the count.
  set open_outputs [open_outputs_in_block]
  set unannotated [expr {max(0, $unannotated - $open_outputs)}]
  if {$unannotated + $partial > 0.01 * $nets} {
    puts "ERROR the SPEF reaches too few of the $nets nets: $unannotated drivers unannotated, $partial partly"
    exit 1
  }
  puts "PARASITICS extracted, [expr {$unannotated + $partial}] of $nets drivers unannotated, $open_outputs outputs open"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "PARASITICS placement estimate"
}

# ----------------------------------------------------------------------------
# Power by window
# ----------------------------------------------------------------------------
# Nets are matched by walking the design once, because a lookup by a name
# that holds the hierarchy divider searches every net.
proc annotate {file} {
  set activity [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line name rate duty
    dict set activity $name [list $rate $duty]
  }
  close $handle

  set annotated 0
  set nets [get_nets *]
  foreach net $nets {
    set name [get_full_name $net]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] rate duty
      set_power_activity -pins [get_pins -of_objects $net] -activity $rate -duty $duty
      incr annotated
    }
  }
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] rate duty
      set_power_activity -input_ports $port -activity $rate -duty $duty
    }
  }
  puts "ANNOTATED $annotated of [llength $nets] nets from $file"
}

# Macros are left out, so the figure is the sum of the sequential,
# combinational and clock groups.
foreach window {full idle} {
  annotate $::env([string toupper $window]_ACTIVITY)
  with_output_to_variable report { report_power -digits 6 }
  puts $report
  set total 0.0
  set groups 0
  foreach line [split $report \n] {
    if {[regexp {^\s*(Sequential|Combinational|Clock)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
           $line -> group internal switching leakage power]} {
      set total [expr {$total + $power}]
      incr groups
    }
  }
  if {$groups != 3} {
    puts "ERROR report_power gave $groups of the three cell groups"
    exit 1
  }
  puts "POWER $window $total"
}
