# ============================================================================
# pdn.tcl -- tap check, supply connections and the M1-M9 power grid
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Taps in short rows
# ----------------------------------------------------------------------------
# The stock tap step can leave rows under 14 um between macros without a
# tap. Such rows get one at their centre here.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  set site_w [[$row getSite] getWidth]
  set sites  [$row getSiteCount]
  set x [expr {[$box xMin] + ($sites / 2) * $site_w}]
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "Taps: $added added in rows that had none"

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 whose M9
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 10.8 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 stripes across their width. M5 straps over
# each macro take them up to the core grid's M6 straps. The grid's halo is
# half the rows' halo, so that the core straps still reach the last rail
# beside a macro.
set halo_x [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) / 2.0}]

define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 1.08 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
