# ============================================================================
# leakage.tcl -- standard-cell leakage by flavour at one corner
# ============================================================================

proc give_up {message} {
  puts "leakage: cannot run: $message"
  puts FAIL
  exit 1
}

foreach name {LAYOUT_DEF KIT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
if {![file exists $::env(LAYOUT_DEF)]} {
  give_up "no layout $::env(LAYOUT_DEF)"
}
set kit_corner $::env(KIT_CORNER)
source [file join [file dirname [info script]] kit_views.tcl]
read_def $::env(LAYOUT_DEF)

# ---- cells by flavour ----
# Taps, fillers and decaps are physical cells and stay out of the sums.
set cells [dict create SL {} L {} R {}]
set others 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [regexp {^fake} $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    incr others
    continue
  }
  dict lappend cells $flavour $cell
}
if {$others > 0} {
  give_up "$others cells of no known flavour"
}

# ---- leakage ----
# report_power gives each instance's leakage in W at the loaded corner.
set total 0.0
set count 0
dict for {flavour members} $cells {
  with_output_to_variable report { report_power -instances $members -digits 6 }
  set sum 0.0
  set rows 0
  foreach line [split $report \n] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
      set sum [expr {$sum + [lindex $line 2]}]
      incr rows
    }
  }
  if {$rows != [llength $members]} {
    give_up "$rows power rows for [llength $members] $flavour cells"
  }
  puts [format "FIGURE leakage_%s_%s_uw %.3f" $kit_corner $flavour [expr {$sum * 1e6}]]
  puts [format "FIGURE cells_%s %d" $flavour $rows]
  set total [expr {$total + $sum}]
  incr count $rows
}
puts [format "FIGURE leakage_%s_uw %.3f" $kit_corner [expr {$total * 1e6}]]
puts [format "FIGURE cells %d" $count]
puts PASS
