# ==========================================================================
# results.tcl: result lines and closing count of a check
# ==========================================================================

set results [open $::env(CHECK_RESULTS) w]
set passed 0
set failed 0

proc note {text} {
  puts $::results "# $text"
  puts "# $text"
}

proc judge {ok name value limit} {
  set line [format "%-4s  %-44s %12s  %s" [expr {$ok ? "pass" : "FAIL"}] $name $value $limit]
  puts $::results $line
  puts $line
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
  }
}

proc finish {} {
  set line "$::passed passed, $::failed failed"
  puts $::results $line
  puts $line
  close $::results
}
