# setup and hold at each corner, and the clock tree's latency and skew
proc report_timing_stage {stage} {
  global build
  set lines {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s setup wns %.1f ps tns %.1f ps hold wns %.1f ps tns %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set trees [open $build/reports/${stage}_clock.txt w]
  foreach corner $::corners {
    utl::teeStringBegin
    report_clock_latency -scenes $corner
    set latency [utl::teeStringEnd]
    utl::teeStringBegin
    report_clock_skew -scenes $corner
    set skew [utl::teeStringEnd]
    puts $trees "$corner\n$latency\n$skew"
    set clock ""
    set edge ""
    foreach line [split $latency "\n"] {
      regexp {^Clock (\S+)} $line -> clock
      regexp {^(rise|fall) ->} $line -> edge
      if {$edge eq "rise" && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency} $line -> early late]} {
        lappend lines "$corner $clock rising latency $early to $late ps"
      }
    }
  }
  close $trees
  lappend lines [cell_line]
  set file [open $build/reports/$stage.txt w]
  foreach line $lines {
    puts "$stage: $line"
    puts $file $line
  }
  close $file
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $build/reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $build/reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.txt
}

# cells, SLVT share and utilization over the core less macros, fill left out
proc cell_line {} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    set area [expr {$area + $size}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [format "cells %d slvt %d (%.1f%%) cell area %.1f um2 utilization %.1f%%" $cells $slvt \
    [expr {100.0 * $slvt / $cells}] $area [expr {100 * $area / ($core_area - $macro_area)}]]
}

# Hold repair with the kit's smallest hold buffer, which the stock don't-use pattern bars.
# On the tile's placement HB1xp67 closed the same endpoints as BUFx2 with 902 cells of
# 52.6 um2 against 943 of 68.7 um2; with every HB size free, repair took HB4xp67 (81.5 um2).
proc repair_hold {args} {
  set cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
  unset_dont_use $cells
  repair_timing -hold {*}$args
  set_dont_use $cells
}
