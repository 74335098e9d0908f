# Copy of a DEF with one port moved sideways, off the partition pin that it touches

lassign $argv def_path spoiled_path port offset_um

set input [open $def_path]
set output [open $spoiled_path w]
set dbu ""
set section ""
set inside 0
set moved 0
while {[gets $input line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
  } elseif {[regexp {^(PINS|END PINS)} $line -> section]} {
  } elseif {$section eq "PINS" && [regexp {^\s+- (\S+) } $line -> name]} {
    set inside [expr {$name eq $port}]
  } elseif {$inside && [regexp {^(.*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$} $line -> head x y tail]} {
    set line "$head[expr {$x + round($offset_um * $dbu)}] $y$tail"
    set inside 0
    incr moved
  }
  puts $output $line
}
close $input
close $output
if {$moved != 1} {
  error "port $port moved $moved times in $def_path"
}
puts "moved $port by $offset_um um"
