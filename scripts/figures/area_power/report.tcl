# Report lines and verdicts shared by the figure scripts

set report_lines {}
set failures 0
proc say {text} {
  puts $text
  lappend ::report_lines $text
}
proc judge {ok text} {
  if {$ok} {
    say "pass $text"
  } else {
    say "FAIL $text"
    incr ::failures
  }
}
proc finish {} {
  set out [open $::env(REPORT) w]
  puts $out [join $::report_lines \n]
  close $out
  exit [expr {$::failures ? 1 : 0}]
}
proc give_up {text} {
  say "FAIL $text"
  incr ::failures
  finish
}
