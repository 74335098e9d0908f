# Clock insertion and skew per domain at both levels, judged against the specification's targets

lassign $argv report limits

# Until the end is reached, the report says that judging stopped.
set file [open $report w]
puts $file "CLOCKS FAIL: judging stopped early"
close $file

set limits [dict merge {skew 80 across 100 tolerance 80 partitions {} insertion_corners SS} $limits]
set misses {}
set lines {}
set pin_latency {}
set found {}
set context arguments
set inputs {}

proc say {text} {
  lappend ::lines $text
}

proc miss {text} {
  lappend ::misses "$::context: $text"
}

proc stats {values} {
  set count [llength $values]
  set sum [tcl::mathop::+ {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
}

# One row: sinks, min, mean, max and skew, then the judgement of skew and insertion where given
proc row {label values {skew ""} {target ""}} {
  if {![llength $values]} {
    say [format "%-44s no sinks" $label]
    miss "$label has no sinks"
    return {}
  }
  lassign [stats $values] count low mean high spread
  set verdicts {}
  if {$skew ne ""} {
    if {$spread > $skew} {
      lappend verdicts "FAIL skew over $skew"
      miss [format "%s skew %.1f ps over %s" $label $spread $skew]
    } else {
      lappend verdicts "skew ok"
    }
  }
  if {$target ne "" && $::corner in [dict get $::limits insertion_corners]} {
    set tolerance [dict get $::limits tolerance]
    if {abs($mean - $target) > $tolerance} {
      lappend verdicts "FAIL mean off $target by over $tolerance"
      miss [format "%s mean %.1f ps against %s +/- %s" $label $mean $target $tolerance]
    } else {
      lappend verdicts "mean ok against $target"
    }
  }
  if {![llength $verdicts]} {
    lappend verdicts "reported"
  }
  say [format "%-44s %6d %7.1f %7.1f %7.1f %6.1f  %s" $label $count $low $mean $high $spread [join $verdicts ", "]]
  return [list $count $low $mean $high $spread]
}

# Sessions
set sessions {}
foreach argument [lrange $argv 2 end] {
  if {![regexp {^(chan|top):(func|shift):(\w+)=(.+)$} $argument -> level mode corner path]} {
    error "unparsed argument $argument"
  }
  dict set sessions $level $mode $corner $path
}

# Latency is the midpoint of the early and late arrival, which takes out the 5% derates.
proc read_sinks {path} {
  set latencies {}
  set neighbours {}
  if {![file exists $path]} {
    miss "missing $path"
    return [list {} {}]
  }
  set file [open $path]
  set complete 0
  foreach line [split [string trimright [read $file] \n] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      unannotated {
        if {[lindex $fields 1] != 0} {
          miss "[lindex $fields 1] loaded nets without parasitics in $path"
        }
      }
      inputs {
        lappend ::inputs [lindex $fields 1]
      }
      skipped {}
      unclocked {
        miss "no clock reaches [lindex $fields 2] in $path"
      }
      sink {
        lassign $fields - clock owner kind pin early late
        dict lappend latencies [list $clock $owner $kind] [expr {($early + $late) / 2.0}]
        dict set ::pin_latency $path $clock $pin [expr {($early + $late) / 2.0}]
      }
      neighbour {
        dict lappend neighbours [lindex $fields 1] [lindex $fields 2]
      }
      complete {
        set complete 1
      }
      default {
        error "$path: unparsed line '$line'"
      }
    }
  }
  close $file
  if {!$complete} {
    miss "$path ends early"
  }
  return [list $latencies $neighbours]
}

# Values of one clock, for the owners and kinds given
proc pick {latencies clock owners kinds} {
  set values {}
  dict for {key list} $latencies {
    lassign $key name owner kind
    if {$name eq $clock && ($owners eq "*" || $owner in $owners) && $kind in $kinds} {
      lappend values {*}$list
    }
  }
  return $values
}

say "Clock insertion and skew per domain, in ps"
say ""
say "Latency runs from the clock's source port (core_clk for cfg_clk) to each register or SRAM clock"
say "pin, as the midpoint of early and late arrival. Skew is the largest minus the smallest latency."
say [format "Limits: skew %s ps per domain within a level, core_clk %s ps across levels, mean insertion within %s ps" \
  [dict get $limits skew] [dict get $limits across] [dict get $limits tolerance]]
say "of its target at [join [dict get $limits insertion_corners] {, }], where the targets hold. At other corners the insertion is reported."
say ""
set skew [dict get $limits skew]
set partitions [dict get $limits partitions]

foreach corner {SS FF} {
  foreach mode {func shift} {
    foreach level {chan top} {
      set context "$corner $mode $level"
      if {![dict exists $sessions $level $mode $corner]} {
        miss "no session"
        continue
      }
      set path [dict get $sessions $level $mode $corner]
      lassign [read_sinks $path] latencies neighbours
      dict set found $level $mode $corner $latencies
      say [format "%-44s %6s %7s %7s %7s %6s  %s" "$corner $mode, [expr {$level eq "chan" ? "partition alone" : "top with partitions flat"}]" \
        sinks min mean max skew result]

      if {$mode eq "shift"} {
        if {$level eq "chan"} {
          row "scan_clk" [pick $latencies scan_clk * register]
        } else {
          row "scan_clk, top registers" [pick $latencies scan_clk cseq_top register]
          foreach partition $partitions {
            row "scan_clk, $partition" [pick $latencies scan_clk $partition register]
          }
          row "scan_clk, all registers" [pick $latencies scan_clk * register]
        }
        say ""
        continue
      }

      if {$level eq "chan"} {
        row "ch_clk" [pick $latencies ch_clk * register] $skew [dict get $limits ch_clk]
        row "core_clk (inside share)" [pick $latencies core_clk * register] $skew
        say ""
        continue
      }

      # Top: its own domains, each partition copy, and core_clk across levels. The SRAM clock pins are sinks
      # of core_clk at the top and are held to the same skew as its registers.
      set top_core [row "core_clk, top registers" [pick $latencies core_clk cseq_top register]]
      row "core_clk, top registers and SRAM clock pins" [pick $latencies core_clk cseq_top {register macro}] $skew
      set alone {}
      if {[dict exists $found chan func $corner]} {
        set alone [pick [dict get $found chan func $corner] core_clk * register]
      }
      set partition_means {}
      foreach partition $partitions {
        set figures [row "core_clk, $partition" [pick $latencies core_clk $partition register] $skew]
        if {[llength $figures] && [llength $alone]} {
          lappend partition_means [lindex $figures 2]
          say [format "%-44s %7.1f ps from the top's core_clk port to %s's pin" "  trunk, copy mean less partition alone" \
            [expr {[lindex $figures 2] - [lindex [stats $alone] 2]}] $partition]
        }
      }
      set all_core [row "core_clk, all registers, across levels" [pick $latencies core_clk * register] \
        "" [dict get $limits core_clk]]
      row "core_clk, all sinks, across levels" [pick $latencies core_clk * {register macro}] [dict get $limits across]
      if {[llength $top_core] && [llength $partition_means]} {
        say [format "%-44s %7.1f ps" "  top mean less partition mean" \
          [expr {[lindex $top_core 2] - [lindex [stats $partition_means] 2]}]]
      }
      row "cfg_clk" [pick $latencies cfg_clk cseq_top register] $skew [dict get $limits cfg_clk]
      foreach partition $partitions {
        regexp {\d+$} $partition index
        row "ch_clk$index" [pick $latencies ch_clk$index $partition register] $skew [dict get $limits ch_clk]
      }
      row "core_clk, SRAM clock pins" [pick $latencies core_clk * macro]

      # Each SRAM against the registers that feed it or take its output
      if {![dict size $neighbours]} {
        miss "no SRAM with neighbouring registers"
      }
      dict for {pin registers} $neighbours {
        if {![dict exists $::pin_latency $path core_clk $pin]} {
          miss "core_clk does not reach $pin"
          continue
        }
        set own [dict get $::pin_latency $path core_clk $pin]
        set values {}
        foreach register $registers {
          if {[dict exists $::pin_latency $path core_clk $register]} {
            lappend values [dict get $::pin_latency $path core_clk $register]
          }
        }
        if {![llength $values]} {
          miss "no core_clk register beside $pin"
          continue
        }
        lassign [stats $values] count low mean high
        set offset [expr {$own - $mean}]
        set verdict [expr {$offset < 0 ? "early" : "late"}]
        if {abs($offset) > $skew} {
          set verdict "FAIL, over $skew from its registers"
          miss [format "%s SRAM clock %.1f ps off its registers" $pin $offset]
        }
        say [format "  %-42s %7.1f against %d registers %.1f to %.1f (mean %.1f), %+.1f ps, %s" \
          [file dirname $pin] $own $count $low $high $mean $offset $verdict]
      }
      say ""
    }
  }
}

say "Inputs:"
foreach input [lsort -unique $inputs] {
  say "  $input"
}
say ""
if {[llength $misses]} {
  say "Misses:"
  foreach text $misses {
    say "  $text"
  }
  say "CLOCKS FAIL: [llength $misses] misses"
} else {
  say "CLOCKS PASS"
}
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [lindex $lines end]
exit [expr {[llength $misses] > 0}]
