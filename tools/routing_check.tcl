# ============================================================================
# routing_check.tcl -- wiring faults and rule violations of a layout
# ============================================================================
# Run by laypnr on ROUTING_DB. check_wiring finds opens, dead ends, rings
# and overlaps by metal alone, and detailed_route -check_only counts the
# violations that the router sees without routing anything. A dead end is
# passed on a net of under two pins, and on a net that ROUTING_DEAD_ENDS
# lists, because a metal fix that takes a load off a net keeps the net's
# wire above M4, which it may not change.

read_db $::env(ROUTING_DB)
set block [ord::get_db_block]

# ---- listed dead ends ----
set listed [dict create]
if {[info exists ::env(ROUTING_DEAD_ENDS)] && $::env(ROUTING_DEAD_ENDS) ne ""} {
  set file [open $::env(ROUTING_DEAD_ENDS)]
  foreach name [regexp -all -inline {\S+} [read $file]] {
    dict set listed $name 1
  }
  close $file
}

proc passed_dead_end {block listed name} {
  if {[dict exists $listed $name]} {
    return 1
  }
  set net [$block findNet $name]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}]
}

# ---- wiring ----
utl::redirectStringBegin
check_wiring -verbose
set listing [utl::redirectStringEnd]

set passed 0
set faults {}
foreach line [split $listing "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] < 3 || ![regexp {^[A-Z][A-Za-z]+$} [lindex $words 0]]} {
    continue
  }
  if {[$block findNet [lindex $words 1]] eq "NULL"} {
    continue
  }
  if {[lindex $words 0] eq "DeadEnd" && [passed_dead_end $block $listed [lindex $words 1]]} {
    incr passed
    puts "routing check: passed $line"
  } else {
    lappend faults $line
    puts "routing check: fault $line"
  }
}

# ---- rules ----
detailed_route -check_only -output_drc $::env(ROUTING_REPORT)
set report [open $::env(ROUTING_REPORT)]
set violations 0
foreach part [lrange [split [string map {"violation type:" "\x01"} [read $report]] "\x01"] 1 end] {
  set words [regexp -all -inline {\S+} $part]
  set nets [lmap word $words {
    if {[string match "net:*" $word]} { string range $word 4 end } else { continue }
  }]
  if {[lindex $words 0] eq "DeadEnd" && [llength $nets] == 1 && [passed_dead_end $block $listed [lindex $nets 0]]} {
    continue
  }
  incr violations
  puts "routing check: violation [join $words { }]"
}
close $report

puts [format "routing check: %d wiring faults, %d dead ends passed, %d violations" \
        [llength $faults] $passed $violations]
if {[llength $faults] > 0 || $violations > 0} {
  puts "routing check: FAIL"
  exit 1
}
puts "routing check: PASS"
