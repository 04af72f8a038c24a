# ============================================================================
# survey.tcl -- rows, cells, clock leaves and chains of the start layout
# ============================================================================
# Timed at SS in mode func. The spare plan reads these files and nothing
# else of the layout.

source [file join [file dirname [info script]] .. design.tcl]

set out_dir $::env(SPARES_SURVEY)
file mkdir $out_dir
set dbu [$block getDbUnitsPerMicron]

proc pattern {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

proc pin_slack {inst pin} {
  set found [get_pins -quiet [pattern "[$inst getName]/$pin"]]
  if {$found eq ""} {
    return inf
  }
  set slack [get_property $found slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return inf
  }
  format %.1f $slack
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ---- outline, rows, regions, macros ----
set out [open $out_dir/layout.txt w]
puts $out "dbu $dbu"
puts $out "die [box_of [$block getDieArea]]"
puts $out "core [box_of [$block getCoreArea]]"
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  puts $out "row [$row getName] $x $y [$site getWidth] [$site getHeight] [$row getSiteCount] [$row getOrient]"
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "region [$region getName] [box_of $box]"
  }
}
foreach blockage [$block getBlockages] {
  puts $out "blockage [box_of [$blockage getBBox]]"
}
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
    puts $out "halo [$inst getName] [box_of $halo]"
  }
}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    puts $out "master [$master getName] [$master getWidth] [$master getHeight]"
  }
}

# ---- cells ----
# Kinds: fill (filler and decap, whose sites are free), tap, macro, and
# cell for every other instance.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } elseif {[regexp {^TAPCELL} $name]} {
    set kind tap
  } else {
    set kind cell
  }
  lassign [$inst getLocation] x y
  puts $out "inst [$inst getName] $name $kind $x $y [$master getWidth] [$master getHeight] [$inst getPlacementStatus]"
}
close $out

# ---- clock leaves ----
# A leaf is a net that drives register clock pins. It is free when no
# clock gate lies between it and the clock port, idle when the first gate
# above it is a root gate of the RTL (the clock_gate wrapper, named
# u_gate_*), and enable when it is an inferred gate.
proc leaf_kind {net} {
  set name [$net getName]
  if {[info exists ::kind_of($name)]} {
    return $::kind_of($name)
  }
  set kind "none -"
  if {[llength [$net getBTerms]] > 0} {
    set kind "free -"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm ENA] ne "NULL"} {
      if {[string match *u_gate_*/u_icg [$inst getName]]} {
        set kind "idle [$inst getName]"
      } else {
        set kind "enable [$inst getName]"
      }
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set kind [leaf_kind [$input getNet]]
        }
      }
    }
  }
  set ::kind_of($name) $kind
  return $kind
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    }
  }
  return "- -"
}

set out [open $out_dir/clock.txt w]
puts $out "# reg name master leaf x y launch_slack_ps capture_slack_ps"
puts $out "# gate name master leaf x y"
puts $out "# leaf net kind gate driver driver_master loads"
set leaves [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {[$inst findITerm SI] ne "NULL"} {
    set what reg
  } elseif {[$inst findITerm ENA] ne "NULL"} {
    set what gate
  } else {
    continue
  }
  set net [$clock_pin getNet]
  dict set leaves [$net getName] $net
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set line "$what [$inst getName] [[$inst getMaster] getName] [$net getName] $x $y"
  if {$what eq "reg"} {
    append line " [pin_slack $inst QN] [pin_slack $inst D]"
  }
  puts $out $line
}
dict for {name net} $leaves {
  puts $out "leaf $name [leaf_kind $net] [driver_of $net] [llength [$net getITerms]]"
}
close $out
puts "spares survey: [dict size $leaves] clock leaf nets"

# ---- scan chains ----
# Each chain is followed from its scan input through the scan data pins and
# the buffers and inverters of its links. The net ahead of each register's
# scan input is written with the setup slack of its driver in mode func,
# which is infinite for a link that carries no function.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_successor [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc net_driver_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_slack [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return inf
}

set out [open $out_dir/chains.txt w]
puts $out "# chain name, then link register si_net si_net_slack_ps in order"
set registers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  puts $out "chain [$bterm getName]"
  set seen [dict create]
  set inst [scan_successor [$bterm getNet]]
  while {$inst ne "" && ![dict exists $seen [$inst getName]]} {
    dict set seen [$inst getName] 1
    set si_net [[$inst findITerm SI] getNet]
    puts $out "link [$inst getName] [$si_net getName] [net_driver_slack $si_net]"
    incr registers
    set inst [scan_successor [[$inst findITerm QN] getNet]]
  }
}
close $out
puts "spares survey: $registers registers in chains"

# ---- port registers ----
# Registers within two cells of a port, found through buffers and
# inverters, so that no module is planned on their place.
proc port_registers {net direction depth} {
  set found {}
  if {$depth > 3 || $net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set input [$iterm isInputSignal]
    if {($direction eq "forward" && !$input) || ($direction eq "back" && $input)} {
      continue
    }
    if {[$inst findITerm SI] ne "NULL"} {
      lappend found [$inst getName]
      continue
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      set other_input [$other isInputSignal]
      if {($direction eq "forward" && !$other_input) || ($direction eq "back" && $other_input)} {
        lappend found {*}[port_registers [$other getNet] $direction [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set out [open $out_dir/ports.txt w]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || $name in {clk rst_n} || [string match scan_* $name]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
  foreach register [lsort -unique [port_registers [$bterm getNet] $direction 0]] {
    puts $out "port $name $register"
  }
}
close $out
puts "spares survey: PASS"
