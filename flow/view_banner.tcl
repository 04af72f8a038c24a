# ============================================================================
# view_banner.tcl -- banner of a committed hand-off view
# ============================================================================

# A view that is committed starts with a banner naming its generator, in
# place of the writer's own stamp, so a rebuild gives the same bytes.
proc add_banner {file comment description} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  regsub {\A[^\n]*generated-by:[^\n]*\n} $text {} text
  set rule [string repeat = 76]
  lassign [dict get {"#" {"# " "# " "# " ""} "/*" {"/* " " * " " * " " */"}} $comment] first middle last close
  set channel [open $file w]
  puts $channel "$first$rule"
  puts $channel "$middle[file tail $file] -- $description"
  puts $channel "$last[string range $rule [string length $close] end]$close"
  puts -nonewline $channel $text
  close $channel
}
