source [file join [file dirname [info script]] .. flow lib kit.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# the latency of the clock's rising edge at a register clock pin, in ps
proc clock_arrival {pin clock side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {[llength $found] != 1} {
    error "[get_full_name $pin]: [llength $found] $side arrivals of the rising edge of $clock"
  }
  return [lindex $found 0]
}

# the worst slack, each port's slack and each endpoint's worst slack with its startpoint, in ps
proc write_slacks {path} {
  set table [open $path w]
  foreach side {max min} {
    puts $table "worst\t$side\t[format %.6f [worst_slack -$side]]"
    foreach port [concat [all_inputs] [all_outputs]] {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        puts $table "port\t$side\t[get_full_name $port]\t$slack"
      }
    }
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      puts $table "endpoint\t$side\t[get_full_name [get_property $end endpoint]]\t[get_property $end slack]\t[get_full_name [get_property $end startpoint]]"
    }
  }
  puts $table "end"
  close $table
}

set role [setting ROLE]
set corner [setting CORNER]
set sdc [setting SDC]
set spef [setting SPEF]

# The sign-off run keeps its own copy of a kit library that it had to change, and timed
# with that. The kit's ICG cells put a when on the CLK to GCLK fall arc, and OpenSTA then
# drops the unconditional rise arc once scan_en is held at 1, which leaves the gated
# registers without a rising clock in shift mode.
set copies {}
foreach copy [expr {[info exists ::env(RUN_LIBERTY)] ? $::env(RUN_LIBERTY) : ""}] {
  dict set copies [file tail $copy] $copy
}
suppress_message STA 1111
suppress_message STA 1212
foreach lib [concat [corner_libs $corner] [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
  if {[dict exists $copies [file tail $lib]]} {
    set lib [dict get $copies [file tail $lib]]
  }
  read_liberty $lib
}
read_db [setting ODB]

# The sign-off SDC asks for clock arrivals while it is read, which fixes each net's
# reduced model, so the SPEF is read again afterwards, as the sign-off run does.
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
  read_spef $::spef
  sta::set_path_divider /
}
read_parasitics

if {$role eq "signoff"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
read_parasitics

# The sign-off run propagates the clocks and sets on-chip variation after its SDC,
# which the hand-off SDC does itself. Both check recovery, removal and clock gating.
if {$role eq "signoff"} {
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
write_slacks [setting TABLE]

if {$role eq "signoff"} {
  set text [read_text $sdc]

  # the register that each clock's port delays count from, as the timer holds it
  set written [file rootname [setting OUT]].effective.sdc
  write_sdc -no_timestamp -digits 6 $written
  set references {}
  foreach line [split [read_text $written] "\n"] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  file delete $written

  set arrivals {}
  foreach {- name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $text] {
    set named [expr {[dict exists $references $clock] ? [dict keys [dict get $references $clock]] : {}}]
    if {[llength $named] != 1} {
      error "$sdc: the port delays on $clock name [llength $named] reference pins, one expected"
    }
    set pin_name [lindex $named 0]
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      error "$pin_name matches [llength $pin] pins"
    }
    dict set arrivals $name [dict create clock $clock pin $pin_name \
      max [clock_arrival $pin $clock max] min [clock_arrival $pin $clock min]]
  }

  # Each port delay that counts from a register's clock arrival becomes a plain delay
  # from the clock's edge at its port: inputs add the arrival, outputs subtract it, the
  # late arrival for -max and the early one for -min, exactly as the timer applies a
  # reference pin on a propagated clock.
  set delay_line {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)((?:\s+-(?:max|min|rise|fall|add_delay))*)\s+(\S+)\s+(\S.*)$}
  set out [list "# written by scripts/handoff_sdc.tcl from [setting SOURCE_NAME] on the final layout at $corner"]
  foreach line [split [string trimright $text] "\n"] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
      if {$file ne "/opt/signoff/sdc.tcl"} {
        error "$sdc sources $file, which the hand-off SDC cannot carry"
      }
      lappend out "# clocks propagate through the final layout's tree, timed with on-chip variation"
      lappend out "set_propagated_clock \[all_clocks\]"
      lappend out "set_operating_conditions -analysis_type on_chip_variation"
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> name]} {
      set arrival [dict get $arrivals $name]
      lappend out ""
      lappend out "# [dict get $arrival clock] delays below include the clock's arrival at [dict get $arrival pin],"
      lappend out [format "# the register nearest the mean arrival (%.4f ps late, %.4f ps early at %s)" \
        [dict get $arrival max] [dict get $arrival min] $corner]
      continue
    }
    if {[regexp $delay_line $line -> indent direction name options value ports]} {
      if {![dict exists $arrivals $name] || ![string is double -strict $value]} {
        error "$sdc: cannot resolve '$line'"
      }
      set arrival [dict get $arrivals $name]
      set sides [regexp -all -inline -- {-max|-min} $options]
      if {![llength $sides]} {
        set sides {-max -min}
      }
      set sign [expr {$direction eq "input" ? 1 : -1}]
      set others [regsub -all -- {-max|-min} $options ""]
      foreach side $sides {
        set folded [expr {$value + $sign * [dict get $arrival [string range $side 1 end]]}]
        set words [concat -clock [dict get $arrival clock] $side $others [format %.4f $folded]]
        lappend out "${indent}set_${direction}_delay $words $ports"
      }
      continue
    }
    foreach {- name} [regexp -all -inline {\$(\w+)} $line] {
      if {[dict exists $arrivals $name]} {
        error "$sdc: cannot resolve '$line'"
      }
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin} $line]} {
      error "$sdc: cannot resolve '$line'"
    }
    lappend out $line
  }
  set stream [open [setting OUT] w]
  puts $stream [join $out "\n"]
  close $stream
}
