# ============================================================================
# route.tcl -- routing of the hold edit's nets over held wiring
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_EDIT_SCRATCH)
set block [ord::get_db_block]

# ---- nets to route ----
set routed [dict create]
set plan [open $::env(HOLD_EDIT_PLAN)]
foreach line [split [read $plan] "\n"] {
  if {[lindex $line 0] eq "route"} {
    dict set routed [lindex $line 1] [lindex $line 2]
  }
}
close $plan
foreach name [dict keys $routed] {
  if {[$block findNet $name] eq "NULL"} {
    puts "hold edit route: FAIL, net $name is not in the scratch layout"
    exit 1
  }
}

# ---- held wiring ----
# Every other net is made special, with its wire as special boxes, because
# the router moves the wires of ordinary nets to make way, whatever their
# wire type or don't-touch flag.
set shape    [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held_nets  0
set held_boxes 0
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
puts "hold edit route: $held_nets nets held as $held_boxes special boxes"

# ---- route ----
# Only M1 to M4 may change, and M1 carries pins only.
set_routing_layers -signal M2-M4
global_route -congestion_report_file $::env(REPORTS_DIR)/hold_edit_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
  -output_drc $::env(REPORTS_DIR)/hold_edit_route_drc.rpt -verbose 1

# ---- routed nets ----
# The held boxes are dropped before the DEF is written, so that it carries
# the new routes alone.
foreach net [$block getNets] {
  if {![dict exists $routed [$net getName]]} {
    foreach swire [$net getSWires] {
      if {[$net getSigType] ni {POWER GROUND}} {
        odb::dbSWire_destroy $swire
      }
    }
  }
}
write_def $::env(HOLD_EDIT_ROUTED)
