set block [ord::get_db_block]
set space [spare_free_space]
set spare_width 3.5

# clocks of the spare flops: the pipeline's gated clock, and the free-running clock of
# the tile control's command registers
set gated_clock ""
set free_clock ""
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_clock [[$inst findITerm GCLK] getNet]
  } elseif {[string match u_control/command_valid* $name] && [[$inst getMaster] isSequential]} {
    set free_clock [[$inst findITerm CLK] getNet]
  }
}
if {$gated_clock eq "" || $free_clock eq ""} {
  error "spares: no gated or free-running clock net found"
}

# the logic that the round-to-nearest change needs, twice over, by kind
set kinds_by_cell [dict create]
dict for {kind cell} $spare_kit {
  dict set kinds_by_cell $cell $kind
}
set change_kit [dict create]
set table [open $repo/flow/bcu_tile/change_kit.tsv]
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  set cell [lindex $fields 0]
  if {[dict exists $kinds_by_cell $cell] && [lindex $fields end] > 0} {
    dict set change_kit [dict get $kinds_by_cell $cell] [lindex $fields end]
  }
}
close $table

# The change's gates need no hold cell by themselves, but its first ECO on the 1.1 base
# needed seven hold buffers on its new paths (r19), so the change islands hold four
# times that.
dict set change_kit hold 28

# SRAM edges, from the macros that the floorplan placed
proc sram_box {role} {
  set box [[dict get $::sram $role] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign [sram_box bank0] bank0_left bank_bottom bank0_right bank_top
lassign [sram_box bank1] bank1_left - bank1_right -
lassign [sram_box buffer0a] - - west_right -
lassign [sram_box buffer1a] east_left - - -
set front [expr {$pin_keepout + $pin_channel + 0.2}]

# Islands where the change lands, each with a share of every kind: beside bank 0's read
# data west of its channel, beside lane 0's accumulate loop east of bank 1's channel,
# and by the tile control's command and state registers, which lie west of bank 0's
# address pins. Islands of one place stack from its anchor upward.
set read_x [expr {$bank0_left - $front - $spare_width}]
set loop_x [expr {$bank1_right + $front}]
set control_y [expr {$bank_top - 8.0}]
set change_islands {}
for {set island 0} {$island < 8} {incr island} {
  lappend change_islands [list read$island $read_x $bank_bottom]
}
for {set island 0} {$island < 4} {incr island} {
  lappend change_islands [list loop$island $loop_x [expr {($bank_bottom + $bank_top) / 2 - 4.0}]]
}
for {set island 0} {$island < 4} {incr island} {
  lappend change_islands [list control$island $read_x $control_y]
}

# every kind dealt out in turn, so that each island holds some of each
set shares [dict create]
set index 0
dict for {kind count} $change_kit {
  for {set item 0} {$item < $count} {incr item} {
    set island [lindex $change_islands [expr {$index % [llength $change_islands]}] 0]
    dict lappend shares $island $kind
    incr index
  }
}

set cells 0
foreach entry $change_islands {
  lassign $entry name x y
  set flops {}
  set kinds {}
  foreach kind [dict get $shares $name] {
    if {$kind eq "flop"} {
      lappend flops $gated_clock
    } else {
      lappend kinds $kind
    }
  }
  # two free-running flops at the tile control for later changes to its command path
  if {[string match control* $name]} {
    lappend flops $free_clock $free_clock
  }
  incr cells [spare_island space $name $x $y $spare_width $flops $kinds]
}

# A regular grid elsewhere, six columns between the buffer SRAMs' channels and six rows,
# skipping the banks and their channels. Each island holds one cell of every kind.
set grid_left [expr {$west_right + $front}]
set grid_right [expr {$east_left - $front - $spare_width}]
set core [$block getCoreArea]
set grid_bottom [expr {[ord::dbu_to_microns [$core yMin]] + 4.0}]
set grid_top [expr {[ord::dbu_to_microns [$core yMax]] - 8.0}]
for {set row 0} {$row < 6} {incr row} {
  set y [expr {$grid_bottom + $row * ($grid_top - $grid_bottom) / 5.0}]
  for {set column 0} {$column < 6} {incr column} {
    set x [expr {$grid_left + $column * ($grid_right - $grid_left) / 5.0}]
    if {$x + $spare_width > $bank0_left - $front && $x < $bank1_right + $front &&
        $y + 2.0 > $bank_bottom - $macro_halo_y && $y < $bank_top + $macro_halo_y} continue
    incr cells [spare_island space grid_${row}_$column $x $y $spare_width [list $gated_clock] $spare_grid_kinds]
  }
}
puts "spares: $cells spare cells"
