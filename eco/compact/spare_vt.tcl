# ============================================================================
# spare_vt.tcl -- threshold voltage of each spare module's fast pair
# ============================================================================

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# ---- units ----
# The unit of a cell from its instance path, in the order of the match
set units {
  lane         {^u_canceller_core/g_lane\[(\d+)\]\.u_lane/}
  sequencer    {^u_canceller_core/u_sequencer/}
  error        {^u_canceller_core/u_error/}
  crossbar     {^u_canceller_core/u_(crossbar|delay_line)/}
  readback     {^u_canceller_core/rb_}
  core         {^(u_canceller_core/|u_frame_control/|u_activity_control/)}
  ingress      {^u_ref_ingress/}
  basis        {^u_basis_generator/}
  rx_align     {^u_rx_align/}
  clean_egress {^u_clean_egress/}
}

proc unit_of {name units} {
  set plain [string map {\\ {}} $name]
  foreach {unit pattern} $units {
    if {[regexp $pattern $plain -> lane]} {
      return [expr {$unit eq "lane" ? "lane$lane" : $unit}]
    }
  }
  return ""
}

# ---- regions of the modules ----
set region_of [dict create]
set map [open $::env(SPARES_MAP)]
while {[gets $map line] >= 0} {
  if {[string match #* $line] || [llength $line] < 8} {
    continue
  }
  dict set region_of [lindex $line 7] [lindex $line 6]
}
close $map
if {[dict size $region_of] == 0} {
  puts "spares vt: FAIL, no module in $::env(SPARES_MAP)"
  exit 1
}

# ---- SLVT shares ----
# Logic cells that name a unit count, as for the plan of release 1.4. The
# spares, taps, fill and decap cells do not.
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match spare_* $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    continue
  }
  set unit [unit_of $name $units]
  if {$unit eq ""} {
    continue
  }
  dict incr counts "$unit all"
  dict incr counts "block all"
  if {$vt eq "SL"} {
    dict incr counts "$unit SL"
    dict incr counts "block SL"
  }
}

proc share {counts unit} {
  if {![dict exists $counts "$unit all"]} {
    return 0.0
  }
  set slvt [expr {[dict exists $counts "$unit SL"] ? [dict get $counts "$unit SL"] : 0}]
  expr {double($slvt) / [dict get $counts "$unit all"]}
}

set block_share [share $counts block]
puts [format "spares vt: block SLVT share %.2f%% over %d cells" [expr {100 * $block_share}] [dict get $counts "block all"]]

# ---- fast pairs ----
# A region whose SLVT share after recovery is at least the block's own runs
# its tight paths in SLVT, so the NAND and INVx1 of its modules are SLVT,
# and LVT elsewhere. The pin channel modules take the crossbar's share, as
# they stand among the bank registers.
# The masters differ only in implant, so a swap keeps place, pins and wires.
# The spares are marked don't-touch, which bars a swap, so the mark is lifted
# for it.
set chosen [dict create]
set new_master [dict create]
dict for {module region} $region_of {
  set unit [expr {$region eq "pin_channel" ? "crossbar" : $region}]
  set vt [expr {[share $counts $unit] >= $block_share ? "SL" : "L"}]
  dict lappend chosen $region $vt
  foreach role {nand inv_fast} {
    set inst [$block findInst ${module}_$role]
    if {$inst eq "NULL"} {
      puts "spares vt: FAIL, no cell ${module}_$role"
      exit 1
    }
    set master [$inst getMaster]
    set target [regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "_ASAP7_75t_$vt"]
    if {$target eq [$master getName]} {
      continue
    }
    set new [$db findMaster $target]
    if {$new eq "NULL" || [$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
      puts "spares vt: FAIL, no master $target of the footprint of [$master getName]"
      exit 1
    }
    set marked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $new]} {
      puts "spares vt: FAIL, [$inst getName] kept [$master getName]"
      exit 1
    }
    $inst setDoNotTouch $marked
    dict set new_master [$inst getName] $target
  }
}

# ---- report ----
puts "spares vt: region       SLVT share  modules  fast pair"
foreach region [lsort [dict keys $chosen]] {
  set unit [expr {$region eq "pin_channel" ? "crossbar" : $region}]
  set flavours [lsort -unique [dict get $chosen $region]]
  puts [format "spares vt: %-12s %9.2f%%  %7d  %s" $region [expr {100 * [share $counts $unit]}] \
          [llength [dict get $chosen $region]] [expr {$flavours eq "SL" ? "SLVT" : "LVT"}]]
}
puts "spares vt: [dict size $new_master] cells changed flavour"

# ---- planned map ----
# The planned spare map is written again with the new masters, so that the
# spare map of the views checks them.
set flavour_name {R RVT L LVT SL SLVT}
set map [open $::env(SPARES_MAP)]
set out [open $::env(SPARES_MAP_OUT) w]
while {[gets $map line] >= 0} {
  set name [lindex $line 0]
  if {![string match #* $line] && [dict exists $new_master $name]} {
    set master [dict get $new_master $name]
    regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt
    set line [join [lreplace $line 1 2 $master [dict get $flavour_name $vt]]]
  }
  puts $out $line
}
close $map
close $out

write_db $::env(ECO_OUT)
