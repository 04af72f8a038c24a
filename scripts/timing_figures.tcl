# ============================================================================
# timing_figures.tcl -- port register clocks, Vt mix and core utilization
# ============================================================================

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform $::env(FLOW_HOME)/platforms/asap7
set faults   {}

proc figure {name value} {
  puts [format "FIGURE %s %s" $name $value]
}

proc give_up {message} {
  puts "timing figures: cannot run: $message"
  puts FAIL
  exit 1
}

foreach name {LAYOUT_DEF CORNER FUNC_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set corner $::env(CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set kit_corner $corner_tag
source [file join [file dirname [info script]] kit_views.tcl]
source [file join [file dirname [info script]] open_outputs.tcl]

if {![file exists $::env(LAYOUT_DEF)]} {
  give_up "no layout $::env(LAYOUT_DEF)"
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Placement estimates stand in when the layout has no extracted parasitics.
if {[info exists ::env(LAYOUT_SPEF)] && [file exists $::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
  set parasitics extracted

  # A SPEF reader that cannot match the layout's names only warns and leaves
  # those nets without wires, so more than 1% of drivers unannotated fails.
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "no parasitic annotation report"
  }
  set nets [llength [get_nets *]]

  # A spare gate's output is on no net, and the report counts it among the
  # unannotated drivers, so open outputs are taken off the count.
  set open_outputs [open_outputs_in_block]
  figure open_outputs $open_outputs
  set unannotated [expr {max(0, $unannotated - $open_outputs)}]
  figure unannotated_drivers [expr {$unannotated + $partial}]
  if {$unannotated + $partial > 0.01 * $nets} {
    give_up "the SPEF reaches too few of the $nets nets: $unannotated drivers unannotated, $partial partly"
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "timing figures: $corner corner, parasitics: $parasitics"
report_wns

# ----------------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------------
# The constraints set no source latency, so the arrival at a register's clock
# pin counts from the rising edge at the clock port and is its insertion delay.
set source_arrival 0.0

proc clock_pins_of {paths side} {
  set pins {}
  foreach path $paths {
    set pin [get_property $path [expr {$side eq "capture" ? "endpoint" : "startpoint"}]]
    if {[get_property -object_type pin $pin is_port]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $pins]
}

set interfaces {
  rx    {{rx_tdata[*] rx_tvalid}          rx_tready}
  clean {clean_tready                     {clean_tdata[*] clean_tuser clean_tlast clean_tvalid}}
  ref   {{ref_tdata[*] ref_tuser ref_tlast ref_tvalid} ref_tready}
}

set all_arrivals {}
dict for {interface ports} $interfaces {
  lassign $ports inputs outputs
  # Each search frees the paths of the one before, so pins are taken at once.
  set paths [find_timing_paths -from [get_ports $inputs] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set pins [clock_pins_of $paths capture]
  set paths [find_timing_paths -to [get_ports $outputs] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint]
  set pins [concat $pins [clock_pins_of $paths launch]]
  if {[llength $pins] == 0} {
    lappend faults "no port register found on the $interface interface"
    continue
  }
  set arrivals [lmap pin $pins {
    expr {[get_property $pin arrival_max_rise] - $source_arrival}
  }]
  set arrivals [lsort -real $arrivals]
  set low  [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  figure port_registers_${interface} [llength $arrivals]
  figure insertion_${interface}_${corner}_ps [format %.1f $mean]
  figure insertion_${interface}_${corner}_min_ps [format %.1f $low]
  figure insertion_${interface}_${corner}_max_ps [format %.1f $high]
  figure skew_${interface}_${corner}_ps [format %.1f [expr {$high - $low}]]
  lappend all_arrivals {*}$arrivals
}

set register_arrivals {}
foreach register [all_registers -edge_triggered -clock_pins] {
  lappend register_arrivals [expr {[get_property $register arrival_max_rise] - $source_arrival}]
}
if {[llength $register_arrivals]} {
  set register_arrivals [lsort -real $register_arrivals]
  figure insertion_all_${corner}_ps [format %.1f \
    [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]]
  figure skew_all_${corner}_ps [format %.1f \
    [expr {[lindex $register_arrivals end] - [lindex $register_arrivals 0]}]]
}
if {[llength $all_arrivals]} {
  set all_arrivals [lsort -real $all_arrivals]
  figure skew_ports_${corner}_ps [format %.1f \
    [expr {[lindex $all_arrivals end] - [lindex $all_arrivals 0]}]]
}

# ----------------------------------------------------------------------------
# Vt mix and utilization
# ----------------------------------------------------------------------------
# Taps, fill and decap carry no logic and stay out of both figures.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  give_up "no standard cells in the layout"
}

set core [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area   [expr {$core_width * $core_height}]
set slvt_pct    [expr {100.0 * $slvt / $cells}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

figure standard_cells $cells
figure slvt_cells $slvt
figure slvt_pct [format %.2f $slvt_pct]
figure core_um [format %.3fx%.3f $core_width $core_height]
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure utilization_pct [format %.2f $utilization]

# The specification caps SLVT at 25% of the cells. The outline was drawn for
# 48%, and the band of 45% to 51% allows for the buffers of placement. It is
# judged on the placed design only, because the clock tree and hold repair
# add cells that the starting figure never held.
if {$slvt_pct > 25.0} {
  lappend faults "SLVT cells are [format %.1f $slvt_pct]% of the cells, above 25%"
}
if {$parasitics ne "extracted" && ($utilization < 45.0 || $utilization > 51.0)} {
  lappend faults "utilization [format %.1f $utilization]% lies outside 45% to 51%"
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
