# ============================================================================
# spares.tcl -- spare modules fixed on the globally placed design
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set plan_dir $::env(SPARES_PLAN_DIR)
file mkdir $plan_dir

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc spare_fail {message} {
  utl::error FLW 401 "Spares: $message"
}

# ---- clock roots ----
# The branch of a clock net is free when no gate lies between it and the
# clock port, or else the first root gate of the RTL (u_gate_*/u_icg) above
# it. Gates that synthesis inferred are passed through, as are buffers.
proc clock_root {net} {
  set name [$net getName]
  if {[info exists ::spare_clock_root($name)]} {
    return $::spare_clock_root($name)
  }
  set root none
  if {[llength [$net getBTerms]] > 0} {
    set root free
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {u_gate_\w+/u_icg$} [$inst getName]]} {
      set root [$inst getName]
      continue
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  set ::spare_clock_root($name) $root
  return $root
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ---- survey: rows, regions, macros, fixed cells ----
set out [open $plan_dir/layout.txt w]
puts $out "dbu $dbu"
puts $out "core [box_text [$block getCoreArea]]"
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  puts $out "row [$row getName] $x $y [$site getWidth] [$site getHeight] [$row getSiteCount] [$row getOrient]"
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "region [$region getName] [box_text $box]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [$master getName] [box_text [$inst getBBox]]"
  } elseif {[$inst isFixed]} {
    puts $out "fixed [$inst getName] [$master getName] [box_text [$inst getBBox]]"
  }
}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    puts $out "master [$master getName] [$master getWidth] [$master getHeight]"
  }
}
close $out

# ---- survey: cells and registers ----
# Registers are the scan flops, each with its clock root, the net on its
# scan enable and the driver of its data input.
set out [open $plan_dir/cells.txt w]
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  puts $out "cell [$inst getName] [$master getName] [box_text [$inst getBBox]]"
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set enable_net [[$inst findITerm SE] getNet]
  set driver [net_driver [[$inst findITerm D] getNet]]
  puts $out [format "register %s %s %s %s" [$inst getName] \
               [expr {$clock_net eq "NULL" ? "none" : [clock_root $clock_net]}] \
               [expr {$enable_net eq "NULL" ? "-" : [$enable_net getName]}] \
               [expr {$driver eq "NULL" ? "-" : [$driver getName]}]]
  incr registers
}
close $out

# ---- survey: clock nets ----
# One line for each net that clocks registers, in the clock survey's form
# (net, kind, gate, driver, driver master, loads).
set clock_port_net [[$block findBTerm clk] getNet]
if {$clock_port_net eq "NULL"} {
  spare_fail "port clk drives no net"
}
set leaves [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {[$inst findITerm SI] ne "NULL" && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
    dict set leaves [[$pin getNet] getName] [$pin getNet]
  }
}
set root_gates [dict create]
set out [open $plan_dir/clock.txt w]
puts $out "# leaf net kind gate driver driver_master loads"
dict for {name net} $leaves {
  set driver [net_driver $net]
  if {[llength [$net getBTerms]] > 0} {
    set kind "free -"
  } elseif {$driver ne "NULL" && [regexp {u_gate_\w+/u_icg$} [$driver getName]]} {
    set kind "idle [$driver getName]"
    dict set root_gates [$driver getName] $name
  } elseif {$driver ne "NULL" && [$driver findITerm GCLK] ne "NULL"} {
    set kind "enable [$driver getName]"
  } else {
    set kind "none -"
  }
  set driver_text [expr {$driver eq "NULL" ? "- -" : "[$driver getName] [[$driver getMaster] getName]"}]
  puts $out "leaf $name $kind $driver_text [llength [$net getITerms]]"
}
close $out
if {[dict size $root_gates] == 0} {
  spare_fail "no root clock gate (u_gate_*/u_icg) drives registers"
}

# ---- survey: port registers ----
# Registers within two cells of a port, through buffers and inverters
proc port_registers {net forward depth} {
  set found {}
  if {$net eq "NULL" || $depth > 3} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] != $forward} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend found [$inst getName]
      continue
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] != $forward && [$other getNet] ne "NULL"} {
        lappend found {*}[port_registers [$other getNet] $forward [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set out [open $plan_dir/ports.txt w]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk rst_n} || [string match scan_* $name]} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  foreach register [lsort -unique [port_registers [$bterm getNet] $forward 0]] {
    puts $out "port $name $register"
  }
}
close $out
puts "spares: survey of [llength [$block getInsts]] instances, $registers registers, [dict size $root_gates] root clock gates"

# ---- plan ----
set planner [file join [file dirname [info script]] spare_plan.py]
if {[catch {exec python3 $planner --survey $plan_dir --out $plan_dir/plan.tcl \
              --map $plan_dir/spare_map.txt --report $plan_dir/report.txt 2>@1} output]} {
  puts $output
  spare_fail "the plan failed, see $plan_dir/report.txt"
}
puts $output
source $plan_dir/plan.tcl

# ---- cells ----
set created [dict create]
foreach entry $spare_cells {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    spare_fail "cannot create $name ($master_name)"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set created $name $inst
}

# ---- ties ----
# Each tie cell drives a net of its own, which holds every input of its
# module's gates and the data input of its flops. Outputs stay open.
foreach entry $spare_cells {
  lassign $entry name master_name
  if {[string match TIEHI* $master_name]} {
    [[dict get $created $name] findITerm H] connect [odb::dbNet_create $block ${name}_one]
  } elseif {[string match TIELO* $master_name]} {
    [[dict get $created $name] findITerm L] connect [odb::dbNet_create $block ${name}_zero]
  }
}
set tied 0
foreach entry $spare_cells {
  lassign $entry name master_name x y orient tie pins
  if {$tie eq "-"} {
    continue
  }
  set tie_net [$block findNet ${tie}_[expr {[string match *tiehi $tie] ? "one" : "zero"}]]
  foreach pin $pins {
    [[dict get $created $name] findITerm $pin] connect $tie_net
    incr tied
  }
}

# ---- clocks and scan enable ----
# The first flop of a module joins the free-running clock, the second the
# output of a root clock gate, both ahead of the tree and so never below an
# enable gate. The scan enable is taken from the buffer tree that global
# placement built on scan_en, at the net of the nearest register.

# The scan enable tree holds buffers and inverter pairs, so a net serves
# only when it lies an even number of inverters below the port.
proc fed_by_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    incr inversions [string match INV* [[$driver getMaster] getName]]
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set clock_kind [dict create [$clock_port_net getName] free]
dict for {gate net_name} $root_gates {
  dict set clock_kind $net_name $gate
}
set flop_clocks [dict create]
foreach entry $spare_cells {
  lassign $entry name master_name x y orient tie pins clock_name enable_name
  if {$clock_name eq "-"} {
    continue
  }
  set clock_net [$block findNet $clock_name]
  set enable_net [$block findNet $enable_name]
  if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    spare_fail "no net $clock_name or $enable_name for $name"
  }
  if {![fed_by_port $enable_net scan_en]} {
    spare_fail "$enable_name of $name is no net of the scan_en buffer tree, or of the wrong polarity"
  }
  if {![dict exists $clock_kind $clock_name]} {
    spare_fail "$clock_name of $name is neither the clock port's net nor a root gate's output"
  }
  set inst [dict get $created $name]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $enable_net
  dict incr flop_clocks [dict get $clock_kind $clock_name]
}

# Gates and tie cells are kept from later repair. The flops are fixed but
# not marked, because a marked instance refuses every new connection, and
# the chains are stitched now and again along the clock tree.
foreach entry $spare_cells {
  lassign $entry name master_name
  if {![string match SDFH* $master_name]} {
    [dict get $created $name] setDoNotTouch 1
  }
}
global_connect

# ---- summary ----
set count [dict size $created]
set flops [llength [lsearch -all $spare_cells {*SDFH*}]]
set marked 0
foreach inst [dict values $created] {
  incr marked [$inst isDoNotTouch]
}
puts "spares: cells $count, $flops flops and [expr {$count - $flops}] gates and ties, $tied inputs tied, $count fixed, $marked marked don't-touch"
set free [expr {[dict exists $flop_clocks free] ? [dict get $flop_clocks free] : 0}]
set gated [lmap gate [lsort [dict keys $root_gates]] {
  format "%s %d" $gate [expr {[dict exists $flop_clocks $gate] ? [dict get $flop_clocks $gate] : 0}]
}]
puts "spares: flops $free on the free-running clock [$clock_port_net getName], [expr {$flops - $free}] on root gates ([join $gated {, }])"

source [file join [file dirname [info script]] scan_stitch.tcl]
