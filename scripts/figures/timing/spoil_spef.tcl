# Copy of a SPEF in which the clock net with the most flop clock pins has its capacitance scaled up

lassign $argv netlist_path spef_path spoiled_path factor

# Clock net with the most flop clock pins in the netlist
set file [open $netlist_path]
set counts {}
while {[gets $file line] >= 0} {
  if {[regexp {\.CLK\(\s*\\?([^\s()]+)\s*\)} $line -> net]} {
    dict incr counts $net
  }
}
close $file
if {![dict size $counts]} {
  error "no flop clock pin in $netlist_path"
}
set net [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
puts "spoiled net $net with [dict get $counts $net] flop clock pins, capacitance times $factor"

# Scale the net's total and every capacitance of its section. SPEF names escape brackets and
# slashes, and may be replaced by a number from the name map.
set input [open $spef_path]
set output [open $spoiled_path w]
set wanted [list $net]
set inside 0
set scaled 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && [string map {\\ {}} $name] eq $net} {
    lappend wanted "*$index"
  } elseif {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
    set inside [expr {[string map {\\ {}} $name] in $wanted}]
    set section other
    if {$inside} {
      set line "*D_NET $name [expr {$total * $factor}]"
      incr scaled
    }
  } elseif {$inside && [string match {\*CAP} $line]} {
    set section cap
  } elseif {$inside && [regexp {^\*(RES|CONN|END)} $line]} {
    set section other
  } elseif {$inside && $section eq "cap" && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
    set line "$head[expr {$value * $factor}]"
  }
  puts $output $line
}
close $input
close $output
if {$scaled != 1} {
  error "net $net found $scaled times in $spef_path"
}
