# ============================================================================
# check.tcl -- timing of an ECO round in one mode and corner
# ============================================================================
# Setup must keep ECO_SETUP_MARGIN (ps) in mode func at SS and be met
# elsewhere, hold must be met, and no pin may break a slew, capacitance or
# fanout limit.

source [file join [file dirname [info script]] design.tcl]

set tag    [dict get {slow SS fast FF} $corner]
set margin [expr {$mode eq "func" && $corner eq "slow" ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set setup  [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold   [expr {[sta::worst_slack_cmd min] * 1e12}]

with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set violators [regexp -all -line {\(VIOLATED\)$} $limits]

puts [format "ECO timing %-5s %s: setup %+8.2f ps, hold %+8.2f ps, %d limit violations" \
        $mode $tag $setup $hold $violators]
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

set failures {}
if {$setup < $margin} {
  lappend failures [format "setup %.2f ps under %.2f" $setup $margin]
}
if {$hold < 0.0} {
  lappend failures [format "hold %.2f ps" $hold]
}
if {$violators > 0} {
  lappend failures "$violators limit violations"
}
if {[llength $failures] > 0} {
  puts "ECO timing $mode $tag: FAIL, [join $failures {, }]"
  exit 1
}
puts "ECO timing $mode $tag: PASS"
