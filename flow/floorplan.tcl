# ============================================================================
# floorplan.tcl -- block outline from the synthesized netlist area
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Outline targets
# ----------------------------------------------------------------------------
set utilization  0.48
set aspect_ratio 1.2
set core_margin  2.16

# Core width and height in um, fixed at RTL freeze: the frozen netlist's
# cells (as scan twins) and macros over 0.48, at 1.2:1, on the site grid.
# An empty setting derives them from the netlist.
set fixed_core_um $::env(FIXED_CORE_UM)

# ----------------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------------
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [ord::dbu_to_microns [$site getWidth]]
set row_h  [ord::dbu_to_microns [$site getHeight]]

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Flops count at the area of their scan twin (and the inverter that a Q-output
# flop needs), since the swap follows the floorplan.
set cell_area  0.0
set macro_area 0.0
set flops      0
set inverter   [$db findMaster INVx2_ASAP7_75t_L]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regsub {^DFF([HL])QN?(x[0-9]+)_} $name {SDF\1\2_} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set area [master_area $twin]
    }
    if {[regexp {^DFF[HL]Qx} $name]} {
      set area [expr {$area + [master_area $inverter]}]
    }
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
if {[llength $fixed_core_um] == 2} {
  lassign $fixed_core_um core_w core_h
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set core_h [expr {sqrt($core_target / $aspect_ratio)}]
  set core_w [expr {$core_h * $aspect_ratio}]
  set core_w [expr {round($core_w / $site_w) * $site_w}]
  set core_h [expr {round($core_h / $row_h) * $row_h}]
}
set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]

puts [format "Floorplan: cells %.1f um2 (%d flops at scan twin area), macros %.1f um2" \
  $cell_area $flops $macro_area]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_w $core_h $die_w $die_h [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
