# Parasitics of the abutted nets: the partition's own wire behind each pin, joined to the top port at zero length

lassign $argv def_table gds_table spef_path bridge_path

# Abutted nets that touch in both the DEF and the GDS
proc read_table {path} {
  set file [open $path]
  set rows {}
  set complete 0
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    switch -glob -- [lindex $fields 0] {
      pin {
        lassign $fields - net port pin
        dict set rows $pin [list $net $port [lindex $fields end]]
      }
      complete* {
        set complete 1
      }
      "#*" - "" {}
      default {
        error "$path: unparsed line '$line'"
      }
    }
  }
  close $file
  if {!$complete} {
    error "$path has no closing line"
  }
  return $rows
}
set def_rows [read_table $def_table]
set gds_rows [read_table $gds_table]
set bridged {}
dict for {pin row} $def_rows {
  lassign $row net port result
  if {$result ni {overlap abut} || ![dict exists $gds_rows $pin]} {
    continue
  }
  if {[lindex [dict get $gds_rows $pin] 2] ni {overlap abut}} {
    continue
  }
  set copy [lindex [split $pin /] 0]
  set partition_pin [join [lrange [split $pin /] 1 end] /]
  dict lappend bridged $partition_pin [list $copy $net $port]
}

# SPEF escapes some characters of a name with a backslash, so names are compared without it.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Partition SPEF: header, name map, and the section of each abutted pin's net
set input [open $spef_path]
set header {}
set names {}
set sections {}
set state header
while {[gets $input line] >= 0} {
  switch -- $state {
    header {
      if {$line eq "*NAME_MAP"} {
        set state names
      } elseif {[string match {\*DESIGN *} $line]} {
        lappend header {*DESIGN "cseq_top"}
      } else {
        lappend header $line
      }
    }
    names {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set names *$index $name
      } elseif {[string match {\*D_NET *} $line] || [string match {\*PORTS} $line]} {
        set state body
      }
    }
  }
  if {$state eq "body"} {
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> net total]} {
      set current [list $net $total]
      set lines {}
    } elseif {[info exists current]} {
      lappend lines $line
      if {$line eq "*END"} {
        # A section belongs to the port that its *P line names
        foreach item $lines {
          if {[regexp {^\*P (\S+) [IOB]} $item -> port_token]} {
            set port_name [plain [expr {[dict exists $names $port_token] ? [dict get $names $port_token] : $port_token}]]
            if {[dict exists $bridged $port_name]} {
              dict set sections $port_name [list {*}$current $lines]
            }
          }
        }
        unset current
      }
    }
  }
}
close $input
if {$state ne "body"} {
  error "$spef_path: no nets found"
}

# One section per copy and pin. The partition's port node becomes the top port, internal nodes take the
# top net's name, instance pins get the copy's path, and coupling to the partition's other nets is
# grounded, as the timer does without -keep_capacitive_coupling.
set output [open $bridge_path w]
puts $output [join $header \n]
set written 0
set missing {}
dict for {partition_pin copies} $bridged {
  if {![dict exists $sections $partition_pin]} {
    lappend missing $partition_pin
    continue
  }
  lassign [dict get $sections $partition_pin] net_token total lines

  # Nodes of this net: its port, the instance pins of *CONN and its own internal nodes
  set own {}
  foreach item $lines {
    if {[regexp {^\*[IP] (\S+)} $item -> node]} {
      dict set own $node 1
    }
  }
  foreach copy_row $copies {
    lassign $copy_row copy top_net top_port
    set out [list "*D_NET $top_net $total"]
    set section conn
    foreach item $lines {
      if {$item in {*CONN *CAP *RES *END}} {
        set section [string tolower [string range $item 1 end]]
        lappend out $item
        continue
      }
      set fields [split [string trim $item] " "]
      set renamed {}
      foreach field $fields {
        set owner [lindex [split $field :] 0]
        if {[dict exists $own $field] && ![string match *:* $field]} {
          lappend renamed $top_port
        } elseif {[string match *:* $field] && $owner eq $net_token} {
          lappend renamed "$top_net:[string range $field [string length $owner]+1 end]"
        } elseif {[dict exists $own $field]} {
          set owner_name [expr {[dict exists $names $owner] ? [dict get $names $owner] : $owner}]
          lappend renamed "$copy/$owner_name:[string range $field [string length $owner]+1 end]"
        } elseif {[string match *:* $field]} {
          lappend renamed {}
        } else {
          lappend renamed $field
        }
      }
      # A coupling capacitance to another net keeps only this net's node
      if {$section eq "cap" && [llength $renamed] == 4} {
        set renamed [lsearch -all -inline -not -exact $renamed {}]
      }
      if {{} in $renamed} {
        error "$spef_path: node of another net in '$item' of $partition_pin"
      }
      lappend out [join $renamed " "]
    }
    puts $output ""
    puts $output [join $out \n]
    incr written
  }
}
close $output
if {[llength $missing]} {
  error "no section in $spef_path for the abutted pins: [lrange $missing 0 9]"
}
puts "bridged $written nets"
