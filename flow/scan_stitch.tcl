# ============================================================================
# scan_stitch.tcl -- scan chains stitched by placed location
# ============================================================================

source [file join [file dirname [info script]] netlist_edits.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set max_length 300

# ----------------------------------------------------------------------------
# Chain ports
# ----------------------------------------------------------------------------
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) != $chains} {
  utl::error FLW 301 "SCAN_CHAINS is $::env(SCAN_CHAINS) but the block has $chains scan_in ports"
}

# ----------------------------------------------------------------------------
# Scan flops and the reset synchronizer's first stage
# ----------------------------------------------------------------------------
# The first stage samples rst_n, possibly through the port buffer. A chain
# must not end on it, because its output would then reach a port.
proc driven_by_port {net port depth} {
  if {$net eq "NULL" || $depth > 4} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [driven_by_port [[$inst findITerm A] getNet] $port [expr {$depth + 1}]]
      }
    }
  }
  return 0
}

set flops {}
set first_stage ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
  if {[driven_by_port [[$inst findITerm D] getNet] rst_n 0]} {
    set first_stage $inst
  }
}
set flop_count [llength $flops]

# Port buffers in the flops' own threshold voltage
set suffix [lindex [split [[[lindex $flops 0 2] getMaster] getName] _] end]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$suffix]
if {$flop_count > $chains * $max_length} {
  utl::error FLW 302 "$flop_count scan flops do not fit $chains chains of $max_length"
}
if {$first_stage eq ""} {
  utl::warn FLW 303 "No flop samples rst_n directly; no chain end was checked against it"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Chain i takes the i-th strip of flops from the west, runs north through
# its western half and back south through its eastern half, so that both
# ends lie near its ports on the south edge.
set flops [lsort -integer -index 0 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flop_count / $chains}]
  set last  [expr {($chain + 1) * $flop_count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set up   [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
  set down [lsort -integer -index 1 -decreasing [lrange $strip $middle end]]
  set members [lmap entry [concat $up $down] {lindex $entry 2}]
  if {[llength $members] > 1 && [lindex $members end] eq $first_stage} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  lappend order $members
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_buffer {name master at} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [lindex $at 0]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [lindex $at 1]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set pin_box [$scan_in getBBox]
  set buffer [port_buffer "scan_in_buffer_$chain" $buffer_master [list [$pin_box xMin] [$pin_box yMin]]]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous

  foreach flop $members {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $flop QN]
  }

  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    drop_dead_driver $old {^(BUF|HB|INV|TIE)}
  }
  set pin_box [$scan_out getBBox]
  set buffer [port_buffer "scan_out_buffer_$chain" $buffer_master [list [$pin_box xMin] [$pin_box yMin]]]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net

  lappend lengths [llength $members]
}

# The port buffers are new cells and need their supplies.
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lengths [lsort -integer $lengths]
puts "Scan stitch: $flop_count flops in $chains chains of [lindex $lengths 0] to [lindex $lengths end]"
if {$first_stage ne ""} {
  puts "Scan stitch: reset synchronizer first stage [$first_stage getName] is not a chain end"
}
if {[lindex $lengths end] > $max_length} {
  utl::error FLW 304 "A chain holds [lindex $lengths end] flops, more than $max_length"
}
