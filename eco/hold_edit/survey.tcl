# ============================================================================
# survey.tcl -- cells, pins, nets and timing of the spare layout
# ============================================================================
# Names are written as the database gives them, which is how the change
# file names them. Places are in um, a pin's at the mean of its shapes.
# Timing is at SS in mode func, with release 1.4's parasitics.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(MAP_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
read_spef $::env(MAP_SPEF)
set ::clock_tree_built 1
read_sdc constraints/spur_canceller.func.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
if {[info exists ::env(ECO_TIMER_TCL)]} {
  source $::env(ECO_TIMER_TCL)
}

proc um {value} {
  format %.3f [expr {$value / $::dbu}]
}

set out [open $::env(MAP_SURVEY) w]
puts $out "# cell name master x_um y_um dont_touch"
puts $out "# pin instance pin direction net x_um y_um"
puts $out "# port name direction net x_um y_um"

# ---- cells and pins ----
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "cell [$inst getName] [$master getName] [um [$box xCenter]] [um [$box yCenter]] [$inst isDoNotTouch]"
  incr cells
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$iterm getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    puts $out "pin [$inst getName] [$mterm getName] [string tolower [$mterm getIoType]] $net_name [um $x] [um $y]"
  }
}

# ---- ports ----
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $out "port [$bterm getName] [string tolower [$bterm getIoType]] [[$bterm getNet] getName] [um [$box xCenter]] [um [$box yCenter]]"
}

# ---- timing ----
# Arrival and slack at the driver of every net driven inside the window,
# and the required time at every register data pin there
lassign $::env(MAP_WINDOW) left bottom right top
proc inside {iterm} {
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / $::dbu}]
  set y [expr {$y / $::dbu}]
  expr {$x >= $::left && $x <= $::right && $y >= $::bottom && $y <= $::top}
}
proc timed {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return inf
  }
  format %.1f $value
}
puts $out "# timing net driver_arrival_ps driver_slack_ps"
puts $out "# required instance pin required_ps"
set timed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![inside $iterm]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    puts $out "timing [$net getName] [timed $pin arrival_max] [timed $pin slack_max]"
    incr timed
  }
}
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$inst findITerm SI] eq "NULL" || ![inside $data]} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/D"]
  set arrival [timed $pin arrival_max]
  set slack [timed $pin slack_max]
  if {$arrival ne "inf" && $slack ne "inf"} {
    puts $out [format "required %s D %.1f" [$inst getName] [expr {$arrival + $slack}]]
  }
}
close $out
puts "hold edit survey: $cells cells and $timed drivers written"
