# adds the derates' share to each scalar setup and hold arc of a written view, and
# the slew over which it was written as each input's limit
proc derate_view_checks {lib derated nominal report input_slew clock_ports clock_slew} {
  set stream [open $lib]
  set lines [split [read $stream] "\n"]
  close $stream

  set pin ""
  set delay ""
  set edge ""
  set changed 0
  set table {}
  set result {}
  foreach line $lines {
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
      set delay ""
    } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
      lappend result $line
      set limit [expr {$pin in $clock_ports ? $clock_slew : $input_slew}]
      set line [format {%smax_transition : %.1f;} $indent $limit]
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set delay ""
      set edge ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
      set delay [expr {$check eq "setup" ? "max" : "min"}]
    } elseif {[regexp {timing_type : (setup|hold)_} $line]} {
      error "view $lib: $pin has a check on the falling clock edge"
    } elseif {$delay ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$template ne "scalar"} {
        error "view $lib: $pin $edge $delay check is a table"
      }
    } elseif {$delay ne "" && $edge ne "" && [regexp {^(\s*)values\("([-0-9.eE+]+)"\);} $line -> indent value]} {
      set high [dict get $derated $pin $edge $delay]
      set low [dict get $nominal $pin $edge $delay]
      if {$high eq "" || $low eq ""} {
        error "view $lib: no path for the $edge $delay check of $pin"
      }
      set share [expr {$high - $low}]
      set line [format {%svalues("%.5f");} $indent [expr {$value + $share}]]
      lappend table [format "%-16s %-4s %-5s %10.1f %10.1f %8.1f" $pin $edge [expr {$delay eq "max" ? "setup" : "hold"}] $value [expr {$value + $share}] $share]
      incr changed
      set edge ""
    }
    lappend result $line
  }
  if {$changed == 0} {
    error "view $lib: no setup or hold arc found"
  }

  set stream [open $lib w]
  puts -nonewline $stream [join $result "\n"]
  close $stream
  set stream [open $report w]
  puts $stream [format "%-16s %-4s %-5s %10s %10s %8s" pin edge check model derated share]
  puts $stream [join $table "\n"]
  close $stream
  puts "view: $changed setup and hold arcs given the derates' share"
}

# moves each output's clock-to-output tables by the difference between its earliest
# and its latest path, so that a view written for hold times the earliest one
proc shift_output_arcs {lib shifts report} {
  set stream [open $lib]
  set lines [split [read $stream] "\n"]
  close $stream

  set pin ""
  set edge ""
  set changed 0
  set table {}
  set result {}
  foreach line $lines {
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
      set edge ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set edge ""
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set edge ""
    } elseif {$edge ne "" && [dict exists $shifts $pin $edge] && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent numbers]} {
      set shift [dict get $shifts $pin $edge]
      set moved [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
      set line [format {%svalues("%s");} $indent [join $moved ,]]
      lappend table [format "%-16s %-4s %8.1f" $pin $edge $shift]
      incr changed
      set edge ""
    }
    lappend result $line
  }
  if {$changed == 0} {
    error "view $lib: no clock-to-output arc found"
  }

  set stream [open $lib w]
  puts -nonewline $stream [join $result "\n"]
  close $stream
  set stream [open $report w]
  puts $stream [format "%-16s %-4s %8s" pin edge shift]
  puts $stream [join $table "\n"]
  close $stream
  puts "view: $changed clock-to-output tables moved to the earliest path"
}
