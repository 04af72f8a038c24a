# ============================================================================
# placed.tcl -- placement checks, DEF and netlists for later checks
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set out_dir $::env(PLACED_OUT)
set block   [ord::get_db_block]
set faults  {}

# ---- constraints ----
# The committed SDC is read again with queries that fail when they match
# nothing, since the timer only warns about them.
namespace eval checked {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked::COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::faults "constraint matches nothing: COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked::$command ::$command
}

# An endpoint is a register or macro pin or an output port.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
foreach line [split $setup_report \n] {
  if {[regexp {^\s*(\S+)\s*$} $line -> endpoint] &&
      ([llength [get_pins -quiet $endpoint]] || [llength [get_ports -quiet $endpoint]])} {
    lappend faults "unconstrained endpoint: $endpoint"
  }
}
puts $setup_report

# ---- macros ----
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro not fixed: $name ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro outside the core: $name"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros overlap: $name and $other"
    }
  }
  lappend macros $name $box
}
puts "macros: [expr {[llength $macros] / 2}]"

# ---- supplies ----
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "power grid of $net: $message"
  }
}

# ---- placement ----
if {[catch {check_placement -verbose} message]} {
  lappend faults "illegal placement: $message"
}

# ---- timing at placement ----
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $out_dir/worst_paths.txt

# ---- outputs ----
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v

# The equivalence netlist leaves out cells without function and the scan
# outputs, which the RTL ties low.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/equivalence.v

# ---- verdict ----
foreach fault [lrange $faults 0 49] {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  puts "placed design: [llength $faults] faults"
  exit 1
}
puts "placed design: no faults"
