# ============================================================================
# placement.tcl -- crossbar output registers beside their lanes' side
# ============================================================================

set block [ord::get_db_block]

# Width of the strip beside the bank block (um)
set strip_width 10.8

# ----------------------------------------------------------------------------
# Bank block
# ----------------------------------------------------------------------------
set block_lx {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  if {$block_lx eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] block_lx block_ly block_ux block_uy
  }
  set block_lx [expr {min($block_lx, [$box xMin])}]
  set block_ly [expr {min($block_ly, [$box yMin])}]
  set block_ux [expr {max($block_ux, [$box xMax])}]
  set block_uy [expr {max($block_uy, [$box yMax])}]
}

# ----------------------------------------------------------------------------
# Crossbar output registers by the lane they feed
# ----------------------------------------------------------------------------
# A crossbar register belongs to the lane whose cells its output reaches,
# looked for up to three cells deep, because the first load can be a cell
# that synthesis placed above the lane.
proc fed_lane {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![string match *crossbar* $name] && [regexp {lane[^0-9/]*?([0-9]+)} $name -> lane]} {
          return $lane
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return -1
}

set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    incr lanes
  }
}
set west_lanes [expr {($lanes + 1) / 2}]

set west {}
set east {}
foreach inst [$block getInsts] {
  if {![string match *crossbar* [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set lane [fed_lane $inst]
  if {$lane < 0} {
    continue
  }
  if {$lane < $west_lanes} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Inclusive regions: the registers must stay in their strip, other cells
# may share it.
set strip [expr {round($strip_width * [$block getDbUnitsPerMicron])}]
foreach side {west east} {
  set region [odb::dbRegion_create $block crossbar_$side]
  $region setRegionType INCLUSIVE
  if {$side eq "west"} {
    odb::dbBox_create $region [expr {$block_lx - $strip}] $block_ly $block_lx $block_uy
  } else {
    odb::dbBox_create $region $block_ux $block_ly [expr {$block_ux + $strip}] $block_uy
  }
  foreach inst [set $side] {
    $region addInst $inst
  }
  puts "Placement: [llength [set $side]] crossbar registers held at the $side side of the banks"
}
