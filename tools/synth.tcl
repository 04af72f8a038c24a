# ============================================================================
# synth.tcl -- synthesis of spur_canceller at the slow corner
# ============================================================================
# Run from the project root: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir $out_dir/reports

set_thread_count 4

# ---- libraries ----
# LVT comes first and sets the units. The macro views come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set libs {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib
read_liberty {*}$libs

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_64x64.lef
source $platform/setRC.tcl

# ---- cell choice ----
# DFFHQx4 and the flops with asynchronous set and reset have no scan twin,
# and every clock gate but ICGx1 LVT is kept for the ones in the RTL.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL
}
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ---- registers ----
# Registers keep their names, their polarity and their constant or equal
# twins, so that the RTL comparison in sign-off can pair every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Gates serve banks of 16 bits or more. Smaller sets keep their multiplexer,
# which saves about 1,100 gates that the clock tree would have to balance.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16
# Every module stays a level of the netlist so that cells carry their
# instance path, while logic is still optimized across the borders.
set_flatten_separator .
set_keep_hierarchy -all -across

# ---- design ----
# SYNTH_DEFINES holds the design description's defines, as NAME=VALUE words
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top spur_canceller -ignore_assertions {*}$defines {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ---- build ----
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/stages

# ---- results ----
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results                      > $out_dir/reports/results.txt
report_checks -path_count 20        > $out_dir/reports/paths.txt
report_cell_usage -flat             > $out_dir/reports/cells.txt
report_design_area                  > $out_dir/reports/area.txt

# ---- cells by unit ----
set counts [dict create]
set areas  [dict create]
set slvt 0
foreach cell [get_cells *] {
  set unit [join [lrange [split [get_full_name $cell] /] 0 end-1] /]
  if {$unit eq ""} {
    set unit (top)
  }
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
set report [open $out_dir/reports/units.txt w]
puts $report [format "%-44s %8s %12s" unit cells area_um2]
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  set count [dict get $counts $unit]
  set area  [dict get $areas $unit]
  puts $report [format "%-44s %8d %12.1f" $unit $count $area]
  incr total $count
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-44s %8d %12.1f" total $total $total_area]
puts $report [format "%-44s %8d %11.1f%%" slvt $slvt [expr {100.0 * $slvt / $total}]]
close $report
