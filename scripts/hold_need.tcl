# Hold slack and clock arrival of a routed level, on placement estimates or on extracted
# parasitics, written as tables for scripts/hold_need.py. One corner a session.
source [file join [file dirname [info script]] .. flow lib open.tcl]
set ::clock_tree_built 1
open_stage $::env(DB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set phase $::env(PHASE)
set out $::env(OUT)
file mkdir $out

# the route stage's view before hold repair, or the sign-off's extraction
if {$phase eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
}
set corner [lindex $corners 0]

# the database's names carry the timer's escapes, so they match exactly
proc sta_pin {iterm} {
  return [get_pins [$iterm getName]]
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  return [expr {$value eq "" || abs($value) > 1e20 ? "-" : [format %.2f $value]}]
}

# the net on a register's clock pin, or - for any other cell
proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return -
}

proc is_hold {inst} {
  return [regexp {(^|/)hold\d+$} [$inst getName]]
}

# clock sinks of registers, SRAMs and tiles, by the net that clocks them
set sinks [open $out/sinks_${phase}_$corner.tsv w]
puts $sinks "pin\tnet\tdriver\tarrival_rise"
set endpoints [open $out/endpoints_${phase}_$corner.tsv w]
puts $endpoints "pin\tslack_min"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|DHL|DLL|ICG)|^fakeram|^bcu_tile$} $master]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    set pin [sta_pin $iterm]
    if {[llength $pin] != 1} {
      error "hold_need: no single timer pin for [$iterm getName]"
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $name in {clk CLK}} {
      set driver [$net getFirstOutput]
      set driver_name [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
      puts $sinks "[get_full_name $pin]\t[$net getName]\t$driver_name\t[pin_value $pin arrival_max_rise]"
    } else {
      puts $endpoints "[get_full_name $pin]\t[pin_value $pin slack_min]"
    }
  }
}
close $sinks
close $endpoints

# every load of a hold buffer tree with the tree's root input and the last buffer before it
set loads [open $out/hold_${phase}_$corner.tsv w]
puts $loads "load\troot\tlast\tbuffers\tslack_rise\tslack_fall\troot_rise\troot_fall\tlast_rise\tlast_fall\tlaunch_clock\tcapture_clock"
set trees [open $out/trees_${phase}_$corner.tsv w]
puts $trees "root\tbuffers"
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set input [$inst findITerm A]
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue
  set root_pin [sta_pin $input]
  set launch_clock [expr {$driver eq "NULL" ? "-" : [clock_net [$driver getInst]]}]
  set pending [list [list $inst 1]]
  set count 0
  while {[llength $pending]} {
    lassign [lindex $pending end] buffer depth
    set pending [lrange $pending 0 end-1]
    incr count
    set output [$buffer findITerm Y]
    set last_pin [sta_pin $output]
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold [$iterm getInst]]} {
        lappend pending [list [$iterm getInst] [expr {$depth + 1}]]
        continue
      }
      set pin [sta_pin $iterm]
      puts $loads [join [list [get_full_name $pin] [get_full_name $root_pin] [get_full_name $last_pin] $depth \
        [pin_value $pin slack_min_rise] [pin_value $pin slack_min_fall] \
        [pin_value $root_pin arrival_min_rise] [pin_value $root_pin arrival_min_fall] \
        [pin_value $last_pin arrival_min_rise] [pin_value $last_pin arrival_min_fall] \
        $launch_clock [clock_net [$iterm getInst]]] \t]
    }
    foreach bterm [[$output getNet] getBTerms] {
      puts $loads [join [list [$bterm getName] [get_full_name $root_pin] [get_full_name $last_pin] $depth \
        - - - - - - $launch_clock -] \t]
    }
  }
  puts $trees "[get_full_name $root_pin]\t$count"
}
close $loads
close $trees
puts "hold_need: $phase $corner written to $out"
