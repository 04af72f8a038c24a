# ============================================================================
# scan_swap.tcl -- replace every flop by its scan twin
# ============================================================================

source [file join [file dirname [info script]] netlist_edits.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 201 "The netlist has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# ----------------------------------------------------------------------------
# Flops to scan twins
# ----------------------------------------------------------------------------
# SDFH and SDFL have only QN. A flop with a Q output keeps its polarity
# through an inverter on QN, so that register contents match the RTL.
set swapped   {}
set inverters 0
set no_twin   {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN?(x[0-9]+)_} $master_name {SDF\1\2_} twin_name]} {
    if {[string match DFF* $master_name]} {
      lappend no_twin [$inst getName]
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend no_twin [$inst getName]
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]

  foreach pin {D CLK} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$flop findITerm SE] connect $scan_en

  if {[dict exists $nets QN]} {
    if {[dict get $nets QN] ne "NULL"} {
      [$flop findITerm QN] connect [dict get $nets QN]
    }
  } elseif {[dict get $nets Q] ne "NULL"} {
    set suffix [lindex [split $twin_name _] end]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$suffix] ${name}_q]
    set inverted [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverted
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverters
  }
  dict incr swapped $twin_name
}

if {[llength $no_twin] > 0} {
  utl::error FLW 202 "Flops without a scan twin: [lrange $no_twin 0 9] ([llength $no_twin] in all)"
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates_moved 0
foreach inst $gates {
  set enable [$inst findITerm SE]
  set old [$enable getNet]
  if {$old ne "NULL" && [$old getId] == [$scan_en getId]} {
    continue
  }
  if {$old ne "NULL"} {
    $enable disconnect
    drop_dead_driver $old {^TIE}
  }
  $enable connect $scan_en
  incr gates_moved
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set total 0
dict for {twin_name count} $swapped {
  puts [format "Scan swap: %6d %s" $count $twin_name]
  incr total $count
}
puts "Scan swap: $total flops, $inverters with an output inverter"
puts "Scan swap: [llength $gates] clock gates, $gates_moved test enables moved to scan_en"
