source [file join [file dirname [info script]] open.tcl]
source $repo/flow/lib/scan.tcl
source $repo/flow/lib/report.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [block_lefs]] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $design
source $platform/setRC.tcl
read_flow_sdc

# outline and rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# macros, channels, taps and pins
source $repo/flow/$design/floorplan.tcl

# supply grid
source $repo/flow/$design/pdn.tcl

# scan flops in place of plain flops
replace_scan_flops

# placement groups of the level, which need the swapped flops
if {[llength [info procs place_groups]]} {
  place_groups
}

# spare cells, fixed before global placement
source $repo/flow/lib/spares.tcl
source $repo/flow/$design/spares.tcl
global_connect
hold_spares

# Synthesis leaves a buffer behind a tie where a constant leaves a module on several
# ports, and the tie repair after placement cannot reach through it. These buffers go
# here, since after timing-driven placement the same remove_buffers call took out every
# buffer of the tile. Ties that drive ports are left to the scan stitching.
set tie_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} continue
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    lappend tie_buffers [$inst getName]
  }
}
if {[llength $tie_buffers]} {
  remove_buffers {*}$tie_buffers
}

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# utilization over the core less macros, the figure that sized the outline
set summary [cell_summary]
set report [open $build/reports/2_floorplan.txt w]
puts $report [format "cells %d taps %d cell area %.1f um2 macro area %.1f um2 core area %.1f um2 utilization %.1f%%" \
  [dict get $summary cells] [dict get $summary taps] [dict get $summary cell_area] [dict get $summary macro_area] \
  [dict get $summary core_area] [expr {100 * [dict get $summary utilization]}]]
close $report

write_db $build/2_floorplan.odb
