# What each sequential cell of the libraries stores, read from their Liberty text

# Per cell: kind (ff, latch or gate), the stored value as a Liberty expression, the asynchronous pins,
# and for a clock gate its enable and test pins.
set sequential {}

proc add_field {cell field value} {
  set list {}
  if {[dict exists $::sequential $cell $field]} {
    set list [dict get $::sequential $cell $field]
  }
  dict set ::sequential $cell $field [linsert $list end $value]
}

proc liberty_lines {path} {
  set file [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $file
  }
  fconfigure $file -translation auto
  set text [read $file]
  close $file
  return $text
}

foreach path [concat $::env(LIBS) $::env(SRAM_LIB)] {
  set text [liberty_lines $path]
  if {[string first "next_state" $text] < 0 && [string first "data_in" $text] < 0 \
    && [string first "clock_gating_integrated_cell" $text] < 0} {
    continue
  }
  set cell ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {$cell eq ""} {
      continue
    } elseif {[regexp {^\s*(ff|latch)\s*\(} $line -> kind]} {
      dict set sequential $cell kind $kind
    } elseif {[regexp {^\s*(next_state|data_in)\s*:\s*"([^"]*)"} $line -> - value]} {
      dict set sequential $cell data $value
    } elseif {[regexp {^\s*(clear|preset)\s*:\s*"([^"]*)"} $line -> - value]} {
      add_field $cell async $value
    } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:\s*"?(\w+)"?} $line -> style]} {
      dict set sequential $cell kind gate
      dict set sequential $cell style $style
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*clock_gate_(enable|test)_pin\s*:\s*true} $line -> role]} {
      add_field $cell $role $pin
    }
  }
}

unset -nocomplain text

# A clock gate stores its enable or its test input, as the precontrol styles that the kit uses do
dict for {cell fields} $sequential {
  if {[dict get $fields kind] eq "gate"} {
    if {![string match *precontrol [dict get $fields style]] || ![dict exists $fields enable] \
      || ![dict exists $fields test]} {
      error "clock gate $cell of style [dict get $fields style] is not read by this script"
    }
    dict set sequential $cell data "[lindex [dict get $fields enable] 0] + [lindex [dict get $fields test] 0]"
  } elseif {![dict exists $fields data]} {
    error "sequential cell $cell has no next_state or data_in"
  }
}

# Liberty expression as a Tcl expression over the array named values
proc liberty_expression {text} {
  set out ""
  set previous operator
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]|\S} $text] {
    switch -regexp -- $token {
      {^[A-Za-z_]} - {^[01]$} {
        if {$previous eq "operand"} {
          error "expression '$text' joins two operands without an operator"
        }
        append out [expr {[string is integer $token] ? $token : "\$values($token)"}]
        set previous operand
      }
      {^[*&]$} { append out " && " ; set previous operator }
      {^[+|]$} { append out " || " ; set previous operator }
      {^\^$} { append out " ^ " ; set previous operator }
      {^!$} { append out "!" ; set previous operator }
      {^\($} { append out "(" ; set previous operator }
      {^\)$} { append out ")" ; set previous operand }
      default {
        error "expression '$text': token '$token' is not read by this script"
      }
    }
  }
  return $out
}

proc expression_pins {text} {
  return [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
}

# Whether the stored value can follow pin, with the constants held on other pins (a dict of pin to 0
# or 1). Every other pin of the expression takes both values.
proc stored_follows {cell pin constants} {
  set data [dict get $::sequential $cell data]
  set code [liberty_expression $data]
  set free {}
  foreach name [expression_pins $data] {
    if {$name ne $pin && ![dict exists $constants $name]} {
      lappend free $name
    }
  }
  for {set case 0} {$case < (1 << [llength $free])} {incr case} {
    array unset values
    dict for {name value} $constants {
      set values($name) $value
    }
    for {set index 0} {$index < [llength $free]} {incr index} {
      set values([lindex $free $index]) [expr {($case >> $index) & 1}]
    }
    set values($pin) 0
    set low [expr $code]
    set values($pin) 1
    set high [expr $code]
    if {$low != $high} {
      return 1
    }
  }
  return 0
}

# A flop is a scan cell when one pin selects between two data pins: at one value the stored value
# follows the first and ignores the second, at the other the reverse.
set scan_cells {}
proc scan_cell_pins {cell} {
  if {![dict exists $::scan_cells $cell]} {
    dict set ::scan_cells $cell [find_scan_pins $cell]
  }
  return [dict get $::scan_cells $cell]
}

proc find_scan_pins {cell} {
  if {![dict exists $::sequential $cell] || [dict get $::sequential $cell kind] ne "ff"} {
    return {}
  }
  set pins [expression_pins [dict get $::sequential $cell data]]
  foreach select $pins {
    foreach data $pins {
      foreach scan $pins {
        if {[llength [lsort -unique [list $select $data $scan]]] != 3} {
          continue
        }
        if {[stored_follows $cell $data [dict create $select 0]] && ![stored_follows $cell $scan [dict create $select 0]] \
          && [stored_follows $cell $scan [dict create $select 1]] && ![stored_follows $cell $data [dict create $select 1]]} {
          return [list $select $data $scan]
        }
      }
    }
  }
  return {}
}
