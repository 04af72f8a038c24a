# ============================================================================
# macros.tcl -- delay-line banks and coefficient macros by data flow
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set core_w  [expr {$core_ux - $core_lx}]
set core_h  [expr {$core_uy - $core_ly}]

set site    [[lindex [$block getRows] 0] getSite]
set site_w  [ord::dbu_to_microns [$site getWidth]]
set row_h   [ord::dbu_to_microns [$site getHeight]]

# ----------------------------------------------------------------------------
# Gaps and halos (um)
# ----------------------------------------------------------------------------
set pin_channel  $::env(BANK_PIN_CHANNEL)
set centre_gap   $::env(BANK_CENTRE_GAP)
set row_gap      $::env(BANK_ROW_GAP)
# Share of the rows above and below the bank block that lies north of it
set north_share  $::env(BANK_NORTH_SHARE)

# The halo is the distance at which the tap step cuts the rows
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------
set banks {}
set coefs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64"} {
    if {![regexp {bank[^0-9/]*?([0-9]+)} $name -> index]} {
      utl::error FLW 101 "No bank index in $name"
    }
    lappend banks [list $index $inst]
  } elseif {$master eq "fakeregfile_64x64"} {
    if {![regexp {lane[^0-9/]*?([0-9]+)} $name -> index]} {
      utl::error FLW 102 "No lane index in $name"
    }
    lappend coefs [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set coefs [lsort -integer -index 0 $coefs]
set lanes [llength $coefs]
if {[llength $banks] != 8 || [lindex $banks end 0] != 7} {
  utl::error FLW 103 "Expected banks 0 to 7, found [llength $banks]"
}
if {$lanes < 2 || [lindex $coefs end 0] != $lanes - 1} {
  utl::error FLW 104 "Coefficient macros are not numbered 0 to [expr {$lanes - 1}]"
}

proc snap {value origin pitch} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

proc place_locked {inst x y orient halo_x halo_y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set hx [expr {round($halo_x * $dbu)}]
  set hy [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst $hx $hy $hx $hy
  set box [$inst getBBox]
  puts [format "Macro %-50s %-3s at %8.3f %8.3f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Delay-line banks
# ----------------------------------------------------------------------------
# Two rows of four at the centre. Banks left of a pin channel are mirrored so
# that four banks face each channel, which holds their address and read-data
# registers. The crossbar sits in the centre gap.
#
#   row 1:  B0 >| |< B1   B4 >| |< B5
#   row 0:  B2 >| |< B3   B6 >| |< B7
set bank_master [[lindex $banks 0 1] getMaster]
set bank_w [ord::dbu_to_microns [$bank_master getWidth]]
set bank_h [ord::dbu_to_microns [$bank_master getHeight]]
set block_w [expr {4 * $bank_w + 2 * $pin_channel + $centre_gap}]
set block_h [expr {2 * $bank_h + $row_gap}]
set block_x [snap [expr {$core_lx + ($core_w - $block_w) / 2}] $core_lx $site_w]
set block_y [snap [expr {$core_ly + (1 - $north_share) * ($core_h - $block_h)}] $core_ly $row_h]

set column_x [list \
  $block_x \
  [expr {$block_x + $bank_w + $pin_channel}] \
  [expr {$block_x + 2 * $bank_w + $pin_channel + $centre_gap}] \
  [expr {$block_x + 3 * $bank_w + 2 * $pin_channel + $centre_gap}]]
set row_y [list $block_y [snap [expr {$block_y + $bank_h + $row_gap}] $core_ly $row_h]]

set bank_slots {
  0 {0 1 MY}  1 {1 1 R0}  4 {2 1 MY}  5 {3 1 R0}
  2 {0 0 MY}  3 {1 0 R0}  6 {2 0 MY}  7 {3 0 R0}
}
# A setting of 1 turns the lower row over, so that its read-data pins, at
# the foot of a bank, face the row gap as those of the upper row do.
set lower_row_flipped [expr {[info exists ::env(BANK_LOWER_ROW_FLIPPED)] && $::env(BANK_LOWER_ROW_FLIPPED)}]
foreach entry $banks {
  lassign $entry index inst
  lassign [dict get $bank_slots $index] column row orient
  if {$row == 0 && $lower_row_flipped} {
    set orient [dict get {MY R180 R0 MX} $orient]
  }
  place_locked $inst [lindex $column_x $column] [lindex $row_y $row] $orient $halo_x $halo_y
}

# ----------------------------------------------------------------------------
# Coefficient macros
# ----------------------------------------------------------------------------
# The first half of the lanes lies west and the rest east, lane 0 and the
# first east lane at the top. Each macro stands flush with the core edge at
# its lane's outer side, pins turned towards the lane logic, and centred in
# its lane's share of the height.
set coef_master [[lindex $coefs 0 1] getMaster]
set coef_w [ord::dbu_to_microns [$coef_master getWidth]]
set coef_h [ord::dbu_to_microns [$coef_master getHeight]]
set west_lanes [expr {($lanes + 1) / 2}]

# Rows shorter than this beside a macro get no tap (um)
set edge_clearance 14.0

# Bottom edges of a column's macros, top first. With four in a column the
# centred outer ones would stand within the tap clearance of the north and
# south edges, so those two keep the clearance and the inner ones are
# spaced evenly between them.
proc column_rows {count} {
  upvar core_ly core_ly core_uy core_uy core_h core_h coef_h coef_h row_h row_h edge_clearance clearance
  set rows {}
  for {set slot 0} {$slot < $count} {incr slot} {
    set centre [expr {$core_uy - ($slot + 0.5) * $core_h / $count}]
    lappend rows [snap [expr {$centre - $coef_h / 2}] $core_ly $row_h]
  }
  if {$core_uy - [lindex $rows 0] - $coef_h >= $clearance} {
    return $rows
  }
  set top    [expr {$core_ly + floor(($core_uy - $clearance - $coef_h - $core_ly) / $row_h) * $row_h}]
  set bottom [expr {$core_ly + ceil($clearance / $row_h) * $row_h}]
  set rows {}
  for {set slot 0} {$slot < $count} {incr slot} {
    lappend rows [snap [expr {$top - $slot * ($top - $bottom) / ($count - 1)}] $core_ly $row_h]
  }
  return $rows
}
set west_rows [column_rows $west_lanes]
set east_rows [column_rows [expr {$lanes - $west_lanes}]]

foreach entry $coefs {
  lassign $entry lane inst
  if {$lane < $west_lanes} {
    set y [lindex $west_rows $lane]
    set x $core_lx
    set orient MY
  } else {
    set y [lindex $east_rows [expr {$lane - $west_lanes}]]
    set x [expr {$core_ux - $coef_w}]
    set orient R0
  }
  place_locked $inst $x $y $orient $halo_x $halo_y
}
