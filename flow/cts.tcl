# ============================================================================
# cts.tcl -- clock tree preparation ahead of the tree
# ============================================================================

# ---- clock wire estimate ----
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7 at 12 to 20. The estimate is taken from M5 instead, or the
# tree is built deeper than it needs to be.
set_wire_rc -clock -layer M5

# ---- root clock gates ----
# The gates of the RTL (three units and one a lane) are moved to the centre
# of the clocked cells, where the tree first splits. Each gated branch then
# starts where the free branch does and the two balance at a short insertion.
set block [ord::get_db_block]
set banks 0
set lanes 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64    {incr banks}
    fakeregfile_64x64 {incr lanes}
  }
}

set sum_x 0
set sum_y 0
set sinks 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|fakeram|fakeregfile)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
}
set split_x [expr {$sum_x / $sinks}]
set split_y [expr {$sum_y / $sinks}]
puts "Clock split point: [expr {$split_x / 1000.0}] [expr {$split_y / 1000.0}] um over $sinks clocked cells"

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offset 0
foreach inst [$block getInsts] {
  if {[regexp {u_gate_\w+/u_icg$} [$inst getName]]} {
    $inst setLocation $split_x [expr {$split_y + ($offset - 4) * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset
  }
}
if {$offset != $lanes + 3} {
  error "expected [expr {$lanes + 3}] root clock gates, found $offset"
}
detailed_placement

# ---- SRAM clock pins ----
# The tree builder gives the SRAMs a macro tree of their own, which clocks
# them well before the registers around them and costs hold buffers on every
# SRAM input. Their clock pins are taken off here, and post_cts.tcl hangs
# them on the register tree.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[regexp {^[rw]?clk$} $pin] && $net ne "NULL"} {
      lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
      $iterm disconnect
    }
  }
}
# One clock pin a bank, rclk and wclk a coefficient macro
set expected_pins [expr {$banks + 2 * $lanes}]
if {[llength $::sram_clock_pins] != $expected_pins} {
  error "expected $expected_pins SRAM clock pins, found [llength $::sram_clock_pins]"
}
puts "SRAM clock pins held off the tree: [llength $::sram_clock_pins]"
