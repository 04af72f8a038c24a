# ============================================================================
# slack.tcl -- setup slack and arrival of every net of the start layout
# ============================================================================
# Written at SS in mode func, from the driver pin of each net and from each
# input pin. The netlist change reads them so that new logic taps no net
# that lacks slack and gates the pin with the most.

source [file join [file dirname [info script]] .. design.tcl]

proc pattern {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

set out [open $::env(HOLD_SLACK) w]
puts $out "# net slack_ps arrival_ps, SS, mode func"
set written 0
set untimed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins -quiet [pattern "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [get_ports -quiet [pattern [$bterm getName]]]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set slack [get_property $driver slack_max]
  set arrival [get_property $driver arrival_max]
  if {![string is double -strict $slack] || ![string is double -strict $arrival] || abs($slack) > 1e6} {
    incr untimed
    continue
  }
  puts $out [format "%s %.1f %.1f" [$net getName] $slack $arrival]
  incr written
}
close $out
puts "hold slack: $written nets written, $untimed drivers untimed"

# ---- input pins ----
# Slack through each timed input pin, by which a reconnection picks the pin
# of a gate that it gates
set out [open $::env(HOLD_PIN_SLACK) w]
puts $out "# instance/pin slack_ps, SS, mode func"
set written 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet [pattern $name]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      puts $out [format "%s %.1f" $name $slack]
      incr written
    }
  }
}
close $out
puts "hold slack: $written input pins written"
