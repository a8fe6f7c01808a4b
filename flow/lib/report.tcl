proc cell_summary {} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set taps 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
      incr taps
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [dict create cells $cells taps $taps slvt $slvt \
    slvt_share [expr {$cells ? double($slvt) / $cells : 0}] \
    cell_area $cell_area macro_area $macro_area core_area $core_area \
    utilization [expr {$cell_area / ($core_area - $macro_area)}]]
}

proc slack_lines {} {
  set lines {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s setup wns %.1f ps tns %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  }
  return $lines
}

# slack at each corner, utilization over the core less macros, and the cell mix
proc report_stage {stage} {
  global build
  set summary [cell_summary]
  set lines [slack_lines]
  lappend lines [format "cells %d taps %d slvt %d (%.1f%%)" [dict get $summary cells] \
    [dict get $summary taps] [dict get $summary slvt] [expr {100 * [dict get $summary slvt_share]}]]
  lappend lines [format "cell area %.1f um2 macro area %.1f um2 core area %.1f um2 utilization %.1f%%" \
    [dict get $summary cell_area] [dict get $summary macro_area] [dict get $summary core_area] \
    [expr {100 * [dict get $summary utilization]}]]
  set file [open $build/reports/$stage.txt w]
  foreach line $lines {
    puts "$stage: $line"
    puts $file $line
  }
  close $file
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $build/reports/${stage}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.txt
}
