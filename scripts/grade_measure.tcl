source [file join [file dirname [info script]] .. flow lib kit.tcl]
set start [clock milliseconds]

proc fail {message} {
  puts "GRADE_MEASURE FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "cannot run: $name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot run: missing file $path"
  }
  return $path
}

proc write_file {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# an unloaded net needs no parasitics
proc has_loads {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

proc read_parasitics {} {
  if {[catch {
    if {$::level eq "tile"} {
      read_spef $::tile_spef
    } else {
      read_spef $::top_spef
    }
    if {$::level eq "flat"} {
      foreach tile $::tiles {
        read_spef -path [get_full_name $tile] $::tile_spef
      }
    }
  } error]} {
    fail "cannot run: $error"
  }
}

set level [setting LEVEL_KIND]
if {$level ni {tile top flat}} {
  fail "cannot run: LEVEL_KIND is $level, not tile, top or flat"
}
set mode [setting MODE]
if {$mode ni {func shift}} {
  fail "cannot run: MODE is $mode, not func or shift"
}
set corner [setting CORNER]
if {$corner ni {SS FF}} {
  fail "cannot run: CORNER is $corner, not SS or FF"
}
set out [setting OUT]
file mkdir $out

# an unpacked copy of the kit from another build folder when this checkout has none
if {[info exists ::env(KIT_LIB_DIR)] && $::env(KIT_LIB_DIR) ne ""} {
  set kit_lib_dir $::env(KIT_LIB_DIR)
}

# libraries and netlists
suppress_msg 1111
suppress_msg 1212
if {[catch {
  foreach lib [corner_libs $corner] {
    read_liberty [readable $lib]
  }
  if {$level eq "top"} {
    read_liberty [readable [setting TILE_LIB]]
  }
  if {$level in {tile flat}} {
    read_verilog [readable [setting TILE_NETLIST]]
    set tile_spef [readable [setting TILE_SPEF]]
  }
  if {$level in {top flat}} {
    read_verilog [readable [setting TOP_NETLIST]]
    set top_spef [readable [setting TOP_SPEF]]
  }
  link_design [expr {$level eq "tile" ? "bcu_tile" : "bcu_top"}]
} error]} {
  fail "cannot run: $error"
}
if {$level in {top flat}} {
  set tiles [get_cells -quiet -filter "ref_name == bcu_tile" u_tile*]
  if {[llength $tiles] != 8} {
    fail "cannot run: [llength $tiles] tile instances of bcu_tile in the top netlist, not 8"
  }
  set inside [llength [get_cells -quiet u_tile0/*]]
  if {$level eq "top" && ($inside > 0 || [get_lib_cells -quiet */bcu_tile] eq "")} {
    fail "cannot run: the tile is not linked to its Liberty view"
  }
  if {$level eq "flat" && $inside == 0} {
    fail "cannot run: the tile is not linked to its netlist"
  }
}

# every loaded net annotated
read_parasitics
with_output_to_variable coverage {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $coverage -> unannotated]} {
  fail "cannot run: no annotation summary from report_parasitic_annotation"
}
set missing {}
foreach line [split $coverage "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name] && [has_loads $name]} {
    lappend missing $name
    if {[llength $missing] == 3} break
  }
}
if {[llength $missing] > 0} {
  fail "loaded nets lack parasitics, such as [join $missing {, }] ($unannotated drivers unannotated, loaded or not)"
}

# the committed constraints, with the grade's period in a copy of the func file
set committed [readable [file join $repo constraints [expr {$level eq "tile" ? "bcu_tile" : "bcu_top"}]_$mode.sdc]]
if {$mode eq "func"} {
  set period [setting PERIOD_PS]
  if {![string is double -strict $period] || $period <= 0} {
    fail "cannot run: PERIOD_PS is $period"
  }
  set name ${level}_func_${corner}_$period
  set stream [open $committed]
  set text [read $stream]
  close $stream
  set count [regsub -all -line {^(create_clock -name clk -period )1000(\s)} $text "\\1$period\\2" text]
  if {$count != 1} {
    fail "cannot run: $committed has $count clk clocks of 1000 ps, not one"
  }
  set sdc $out/$name.sdc
  write_file $sdc $text
} else {
  set name ${level}_shift_$corner
  set sdc $committed
}
write_file $out/${name}_annotation.rpt $coverage

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, which
# leaves every gated register untimed in shift. The gate passes the clock either way,
# so its SE pin is held at 0 ahead of the constraints, at the cost of an enable check
# that shift lacks.
set gates [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == SE"]
if {[llength $gates] > 0} {
  set_case_analysis 0 $gates
}

set clock_tree_built 1
if {[catch {read_sdc $sdc} error]} {
  fail "cannot run: $error"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set clock_period [format %g [get_property [get_clocks clk] period]]
if {$mode eq "func" && abs($clock_period - $period) > 0.01} {
  fail "cannot run: clk has a period of $clock_period after reading $sdc, not $period"
}

# The tiles' SRAMs have a typical view only, so their arcs carry 10% each way.
# The tile's own constraints set this, but the flat run reads only the top's.
if {$level eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
}

# Read the parasitics again, because the port loads that the constraints set are
# otherwise timed on nets reduced before them, for the clock arrival query.
read_parasitics

set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e-3} {
    fail "cannot run: no timed path (setup $setup_wns, hold $hold_wns)"
  }
}

# path classes, tried in this order, by the worst path to each endpoint
set tile_rules {
  {tile ports} {from {^[^/]+$} to {^[^/]+$}}
  {clock-gate enables} {to {^u_clock_gate/}}
  {SRAM read to multiplier} {from {^u_(buffer_[01][ab]|bank_[01])/u_ram/}}
  {input stage and in_ready} {to {^u_input/}}
  {MAC lanes and accumulate loop} {to {^u_(lane_[01]|mac_control)/}}
  {reducer and redundant pass} {to {^u_(arbiter|redundant)/}}
  {output stage} {to {^u_output/}}
}
set top_rules {
  {lockup latches} {from {^scan_lockup_} to {^scan_lockup_}}
  {register port} {clock {^reg_clk$} from {^(reg_[a-z_]+(\[\d+\])?$|u_reg_port/)} to {^(reg_[a-z_]+(\[\d+\])?$|u_reg_port/)}}
  {ntt_ready trunk} {from {^ntt_ready$}}
  {input merge} {from {^sp_valid$} to {^(u_input_merge[./]|input_common_valid\$|input_accepted\$|sp_ready$)}}
  {ntt_valid and stall} {from {^output_slice\[\d\][./]u_output_slice[./]st_stall\$} to {^(u_output_merge[./]|ntt_valid$|output_slice\[\d\][./]u_output_slice[./]st_stall\$|u_tile\d/st_stall$)}}
  {broadcast} {from {^u_broadcast/} to {^(u_broadcast/|u_tile\d/bc_)}}
  {bus slices} {from {^(input_slice|output_slice|ntt_data\[|sp_data\[)} to {^(input_slice|output_slice|ntt_data\[|u_tile\d/(in_data|in_valid|out_))}}
  {inside tile} {same_tile {}}
}
if {$level eq "tile"} {
  set rules $tile_rules
} elseif {$level eq "top"} {
  set rules [dict remove $top_rules {inside tile}]
} else {
  set rules $top_rules
}
set classes [concat [dict keys $rules] other]

proc class_of {from to from_clock to_clock} {
  dict for {class tests} $::rules {
    dict for {kind pattern} $tests {
      switch $kind {
        from {set hit [regexp $pattern $from]}
        to {set hit [regexp $pattern $to]}
        clock {set hit [expr {[regexp $pattern $from_clock] || [regexp $pattern $to_clock]}]}
        same_tile {set hit [expr {[regexp {^(u_tile\d)/} $from -> a] && [regexp {^(u_tile\d)/} $to -> b] && $a eq $b}]}
      }
      if {$hit} {
        return $class
      }
    }
  }
  return other
}

proc clock_of {path_end property} {
  set clock [get_property $path_end $property]
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# The worst path to every endpoint, keyed by endpoint. A path end lives only until
# the next search, so only its pins are kept.
proc endpoint_paths {delay} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count [sta::endpoint_count] -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    set to [get_full_name $endpoint]
    set slack [get_property $path_end slack]
    if {[dict exists $found $to] && [dict get $found $to slack] <= $slack} continue
    set from [get_full_name [get_property $path_end startpoint]]
    set from_clock [clock_of $path_end startpoint_clock]
    set to_clock [clock_of $path_end endpoint_clock]
    dict set found $to [dict create slack $slack from $from to $to pin $endpoint \
      class [class_of $from $to $from_clock $to_clock]]
  }
  if {[dict size $found] == 0} {
    fail "cannot run: no $delay path found"
  }
  return $found
}

# the helper runs its body in a scope of its own, so the command goes in whole
proc path_text {args} {
  with_output_to_variable text [list report_checks {*}$args -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 1]
  if {![string match "*slack (*" $text]} {
    fail "cannot run: no path for report_checks $args"
  }
  return $text
}

# stages of one path: wire delay into each input pin, cell delay to each output
proc stage_text {path_end} {
  set lines {}
  set wire 0.0
  set cell 0.0
  set repeaters {}
  set nets {}
  set last ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set port [get_ports -quiet [get_full_name $pin]]
    if {$port ne ""} {
      set type port
      set driver [expr {[get_property $pin direction] eq "input"}]
    } else {
      set type [get_property [get_cells -of_objects $pin] ref_name]
      set driver [expr {[get_property $pin direction] eq "output"}]
    }
    if {$last eq ""} {
      lappend lines [format "  %-60s %-26s %8s %8s %8.1f" [get_full_name $pin] $type "" "" $arrival]
    } elseif {!$driver || $port ne ""} {
      set delay [expr {$arrival - $last}]
      set wire [expr {$wire + $delay}]
      lappend lines [format "  %-60s %-26s %8.1f %8s %8.1f" [get_full_name $pin] $type $delay "" $arrival]
    } else {
      set delay [expr {$arrival - $last}]
      set cell [expr {$cell + $delay}]
      if {[regexp {^(BUF|INV|HB)} $type]} {
        lappend repeaters $type
      }
      lappend lines [format "  %-60s %-26s %8s %8.1f %8.1f" [get_full_name $pin] $type "" $delay $arrival]
    }
    if {$driver} {
      set net [expr {$port ne "" ? [get_nets -quiet [get_full_name $pin]] : [get_nets -quiet -of_objects $pin]}]
      if {$net ne ""} {
        lappend nets [get_full_name $net]
      }
    }
    set last $arrival
  }
  set counts {}
  foreach type $repeaters {
    dict incr counts $type
  }
  lappend lines [format "  wire %.1f ps, cells %.1f ps after the start point, slack %.1f ps" $wire $cell [get_property $path_end slack]]
  lappend lines "  repeaters [llength $repeaters]: $counts"
  lappend lines "  nets: [join $nets { }]"
  return [join $lines "\n"]
}

set table [list [join {level mode corner period_ps check class failing wns_ps tns_ps worst_start worst_end} "\t"]]
set summary {}
foreach {check delay} {setup max hold min} {
  set paths [endpoint_paths $delay]
  set ordered [lsort -real -stride 2 -index {1 1} $paths]
  set report {}
  foreach class $classes {
    set failing 0
    set tns 0.0
    set worst {}
    foreach {to path} $ordered {
      if {[dict get $path class] ne $class} continue
      set slack [dict get $path slack]
      if {$slack < 0} {
        incr failing
        set tns [expr {$tns + $slack}]
      }
      if {[llength $worst] < 3} {
        lappend worst $path
      }
    }
    if {[llength $worst] == 0} {
      lappend table [join [list $level $mode $corner $clock_period $check $class 0 "" "" "no endpoint" ""] "\t"]
      continue
    }
    set first [lindex $worst 0]
    lappend table [join [list $level $mode $corner $clock_period $check $class $failing \
      [format %.1f [dict get $first slack]] [format %.1f $tns] [dict get $first from] [dict get $first to]] "\t"]
    lappend summary [format "%-6s %-30s %6d %9.1f %10.1f  %s -> %s" $check $class $failing \
      [dict get $first slack] $tns [dict get $first from] [dict get $first to]]
    append report "######## $check, $class: $failing failing endpoints, TNS [format %.1f $tns] ps\n"
    foreach path $worst {
      append report [path_text -to [dict get $path pin] -path_delay $delay]
    }
  }
  write_file $out/${name}_${check}_paths.rpt $report
  set found($check) $paths
}
write_file $out/${name}_classes.tsv "[join $table "\n"]\n"

# lockup latches that borrow, setup only
if {$level ne "tile"} {
  set borrow {}
  dict for {to path} $found(setup) {
    if {[dict get $path class] ne "lockup latches" || ![regexp {^scan_lockup_\S+/D$} $to]} continue
    if {[regexp {actual time borrow\s+([\d.]+)} [path_text -to [dict get $path pin] -path_delay max] -> time] && $time > 0} {
      lappend borrow [list $time $to [dict get $path from]]
    }
  }
  set borrow [lsort -real -decreasing -index 0 $borrow]
  set launched {}
  dict for {to path} $found(setup) {
    if {[regexp {^scan_lockup_} [dict get $path from]]} {
      lappend launched [list [dict get $path slack] $to [dict get $path from]]
    }
  }
  set launched [lsort -real -index 0 $launched]
  set text "latches borrowing: [llength $borrow]\n"
  foreach item $borrow {
    append text [format "%8.1f ps  %s from %s\n" {*}$item]
  }
  append text "paths launched by the latches: [llength $launched], worst three\n"
  foreach item [lrange $launched 0 2] {
    append text [format "%8.1f ps  %s from %s\n" {*}$item]
  }
  write_file $out/${name}_borrow.rpt $text
  if {[llength $borrow] > 0} {
    lappend summary [format "most borrowed: %.1f ps at %s" {*}[lrange [lindex $borrow 0] 0 1]]
  }
  if {[llength $launched] > 0} {
    lappend summary [format "worst path launched by a latch: %.1f ps to %s" {*}[lrange [lindex $launched 0] 0 1]]
  }
}

# the ntt_ready trunk to each output slice, and each tile's in_ready to the input merge
if {$level ne "tile"} {
  set text ""
  set heads {}
  dict for {to path} $found(setup) {
    if {[dict get $path from] ne "ntt_ready"} continue
    if {[regexp {^output_slice\[(\d)\][./]u_output_slice[./]head_valid\$} $to -> slice]} {
      set keys [list "slice $slice" "slice $slice head"]
    } elseif {[regexp {^output_slice\[(\d)\]} $to -> slice]} {
      set keys [list "slice $slice"]
    } elseif {[regexp {^ntt_data\[(\d+)\]\$} $to -> bit]} {
      set keys [list "slice [expr {$bit / 32}]" "slice [expr {$bit / 32}] head"]
    } else {
      set keys [list "registers without a slice name"]
    }
    foreach key $keys {
      if {![dict exists $heads $key] || [dict get $heads $key slack] > [dict get $path slack]} {
        dict set heads $key $path
      }
    }
  }
  foreach key [lsort [dict keys $heads]] {
    set path [dict get $heads $key]
    set path_end [lindex [find_timing_paths -from [get_ports ntt_ready] -to [dict get $path pin] -path_delay max] 0]
    append text "ntt_ready to $key: [dict get $path to]\n"
    append text "[stage_text $path_end]\n\n"
  }
  set merge [get_cells -quiet {u_input_merge.* input_common_valid* input_accepted*}]
  if {[llength $merge] == 0} {
    fail "cannot run: no input merge registers found"
  }
  for {set tile 0} {$tile < 8} {incr tile} {
    set pin [get_pins u_tile$tile/in_ready]
    set path_ends [find_timing_paths -through $pin -to $merge -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      fail "cannot run: no path from u_tile$tile/in_ready to the input merge"
    }
    set path_end [lindex $path_ends 0]
    append text "u_tile$tile/in_ready: [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]\n"
    append text "[stage_text $path_end]\n\n"
    if {$tile == 7} {
      append text [path_text -through $pin -to $merge -path_delay max]
    }
  }
  if {[dict size $heads] > 0} {
    set worst [lindex [lsort -real -index 1 [lmap {key path} $heads {list $key [dict get $path slack]}]] 0 0]
    append text [path_text -to [dict get $heads $worst pin] -path_delay max]
  }
  write_file $out/${name}_trunks.rpt $text
}

# SRAM clock pins against the flops of their own tile
if {$level ne "top"} {
  set sram_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x32" *] -filter "name == clk"]
  if {[llength $sram_pins] == 0} {
    fail "cannot run: no SRAM clock pins found"
  }
  set groups {}
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    if {[regexp {/u_ram/clk$} $pin_name]} continue
    set group [expr {[regexp {^(u_tile\d)/} $pin_name -> tile] ? $tile : "tile"}]
    if {$level eq "flat" && $group eq "tile"} continue
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      dict incr unclocked $group
      continue
    }
    dict lappend groups $group $late
  }
  set text [format "%-28s %10s %10s %10s %10s\n" "clock pin" "late" "early" "flop mean" "late less"]
  foreach pin $sram_pins {
    set pin_name [get_full_name $pin]
    set group [expr {[regexp {^(u_tile\d)/} $pin_name -> tile] ? $tile : "tile"}]
    set flops [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set late [get_property $pin arrival_max_rise]
    append text [format "%-28s %10.1f %10.1f %10.1f %10.1f\n" $pin_name $late [get_property $pin arrival_min_rise] $mean [expr {$late - $mean}]]
  }
  dict for {group flops} $groups {
    set sorted [lsort -real $flops]
    append text [format "%s: %d flops, late arrival %.1f to %.1f ps, median %.1f ps\n" $group [llength $flops] \
      [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
  }
  dict for {group count} $unclocked {
    append text "$group: $count flops with no clock arrival\n"
  }
  write_file $out/${name}_clock_pins.rpt $text
}

set seconds [expr {([clock milliseconds] - $start) / 1000}]
puts "grade_measure $name: clk period $clock_period ps, $sdc, [llength $gates] clock gates with SE held at 0, $seconds s, reports in $out"
puts [format "%-6s %-30s %6s %9s %10s  %s" check class fail WNS TNS "worst path"]
puts [join $summary "\n"]
puts "GRADE_MEASURE DONE: $name"
exit 0
