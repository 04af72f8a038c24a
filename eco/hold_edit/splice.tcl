# ============================================================================
# splice.tcl -- connections and wiring of the hold edit in the database
# ============================================================================

read_db $::env(HOLD_EDIT_START)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ---- edit file ----
# Names are taken as words, never as Tcl lists, because instance names
# carry escaped brackets.
set edit [open $::env(HOLD_EDIT_WIRES)]
set lines [split [read $edit] "\n"]
close $edit

proc fail {message} {
  puts "hold edit splice: FAIL, $message"
  exit 1
}

# ---- nets and connections ----
set created 0
set moved   0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        fail "net [lindex $words 1] exists already"
      }
      odb::dbNet_create $block [lindex $words 1]
      incr created
    }
    connect {
      lassign $words command instance_name pin_name net_name
      set instance [$block findInst $instance_name]
      if {$instance eq "NULL"} {
        fail "no instance $instance_name"
      }
      set iterm [$instance findITerm $pin_name]
      set net   [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        fail "no pin $pin_name on $instance_name or no net $net_name"
      }

      # A spare keeps its don't-touch mark, which only the edit lifts.
      set kept [$instance isDoNotTouch]
      $instance setDoNotTouch 0
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      $instance setDoNotTouch $kept
      incr moved
    }
  }
}

# ---- wiring ----
# Each touched net's wire is encoded anew, element by element in the order
# of the edit file, which keeps the start layout's order for its own
# elements.
set rewired 0
set count   [llength $lines]
for {set index 0} {$index < $count} {incr index} {
  set words [regexp -all -inline {\S+} [lindex $lines $index]]
  if {[lindex $words 0] ne "wire"} {
    continue
  }
  lassign $words command net_name elements
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire    [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  for {set item 0} {$item < $elements} {incr item} {
    incr index
    set words [regexp -all -inline {\S+} [lindex $lines $index]]
    lassign $words kind layer_name x y
    set layer [$tech findLayer $layer_name]
    $encoder newPath $layer ROUTED
    switch -- $kind {
      seg {
        $encoder addPoint $x $y
        $encoder addPoint [lindex $words 4] [lindex $words 5]
      }
      via {
        $encoder addPoint $x $y
        $encoder addTechVia [$tech findVia [lindex $words 4]]
      }
      rect {
        $encoder addPoint $x $y
        $encoder addRect {*}[lrange $words 4 7]
      }
      default {
        fail "cannot read '[lindex $lines $index]'"
      }
    }
  }
  $encoder end
  incr rewired
}
puts "hold edit splice: $created nets created, $moved pins moved, $rewired nets rewired"

write_db $::env(HOLD_EDIT_ROUTED)
