# Channels between the top's partitions and to its core edges, from the top's layout check

set here [file dirname [info script]]
source [file join $here report.tcl]

file mkdir [file dirname $::env(REPORT)]
if {![file readable $::env(CHECK_DEF)]} {
  give_up "input missing: $::env(CHECK_DEF)"
}

# The layout check ends the session with its own verdict, so exit is caught while it runs. Its
# lines are marked as its own in the log, and only the channels are taken from it.
rename exit exit_session
proc exit {{code 0}} {
  return -code error "layout check ended with $code"
}
rename puts puts_session
proc puts {args} {
  if {[llength $args] == 1} {
    puts_session "layout check: [lindex $args 0]"
  } else {
    puts_session {*}$args
  }
}
set caught [catch {source $::env(CHECK_PLACED)} message]
rename puts {}
rename puts_session puts
rename exit {}
rename exit_session exit
if {![info exists gaps] || ![info exists chan]} {
  give_up "the layout check gave no channels: $message"
}

# The layout check brought its own judge, so ours is read again
source [file join $here report.tcl]
say "layout $::env(CHECK_DEF)"
set names [list "west edge to u_chan0"]
for {set i 1} {$i < 8} {incr i} {
  lappend names "u_chan[expr {$i - 1}] to u_chan$i"
}
lappend names "u_chan7 to east edge"
foreach name $names gap $gaps {
  say [format "%-22s %8.3f um" $name $gap]
}
set widest [tcl::mathfunc::max {*}$gaps]
say "figure channel_max_um [format %.3f $widest]"
judge [expr {[dict size $chan] == 8 && [llength $gaps] == 9}] "eight partitions in one row: [dict size $chan] found"
judge [expr {![llength $wide]}] "channels at most $::env(MAX_CHANNEL) um and none overlapping: widest [format %.3f $widest] um"
finish
