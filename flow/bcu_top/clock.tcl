set block [ord::get_db_block]
source $repo/flow/lib/taps.tcl
set pitch [expr {$tile_width + $channel}]
set middle_x [expr {$tile_origin_x + 4 * $tile_width + 3.5 * $channel}]
set middle_y [expr {$tile_origin_y + $tile_height / 2}]
set north_y [expr {$tile_origin_y + $tile_height + $tile_halo_y + 0.27}]
set south_y [expr {$tile_origin_y - $tile_halo_y - 0.54}]

# A binary trunk of buffers along a band from the middle out, whose branches are equal by
# symmetry: buffers at the centres of the halves, the pairs and the tiles, and a repeater
# halfway along every leg of a tile pitch. Routed in the crowded bands on M4, a leg of a
# whole pitch took 130 ps at global route against 65 ps estimated. It returns the eight
# leaf nets, west to east.
proc build_trunk {name source y} {
  global block middle_x pitch
  set level_nets [list $source]
  set parent_offsets {0}
  foreach {level offsets} {0 {0} 1 {-1 1} 2 {-2 2} 3 {-3 -1 1 3} 4 {-3.5 -2.5 -1.5 -0.5 0.5 1.5 2.5 3.5}} {
    set nets {}
    set index 0
    foreach offset $offsets {
      set parent_index [expr {$index * [llength $level_nets] / [llength $offsets]}]
      set parent [lindex $level_nets $parent_index]
      set parent_offset [lindex $parent_offsets $parent_index]
      if {abs($offset - $parent_offset) > 0.75} {
        set half [expr {$middle_x + ($offset + $parent_offset) / 2.0 * $pitch}]
        set parent [clock_buffer ${name}_${level}_${index}_half $parent $half $y]
      }
      lappend nets [clock_buffer ${name}_${level}_$index $parent [expr {$middle_x + $offset * $pitch}] $y]
      incr index
    }
    set level_nets $nets
    set parent_offsets $offsets
  }
  return $level_nets
}

proc clock_buffer {name input x y {master BUFx12f_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# Every sink of clk but the tiles joins a tree of its band and column, or of the west
# block. Each band's tree then spans one row of flops and no tile lies in its way.
set clock_net [[[$block findInst u_tile0] findITerm clk] getNet]
set groups [dict create]
set lockups [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq $tile_master} continue
  if {[regexp {^scan_lockup_(\d+)_\d+$} [$inst getName] -> tile]} {
    dict lappend lockups [expr {$tile + 1}] $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  if {$x < $tile_origin_x} {
    dict lappend groups west $iterm
  } else {
    set column [expr {min(7, max(0, int(floor(($x - $tile_origin_x + $channel / 2) / $pitch))))}]
    set band [expr {[ord::dbu_to_microns $y] > $middle_y ? "north" : "south"}]
    dict lappend groups $band$column $iterm
  }
}

# a root buffer at the pin, then one trunk to the tiles' clk pins, one along each band and
# a line of buffers along the north band to the west block
set root [clock_buffer clk_root $clock_net $middle_x [expr {$north_y + 1.08}]]
set tile_leaves [build_trunk clk_tile_trunk $root $north_y]
for {set tile 0} {$tile < 8} {incr tile} {
  [[$block findInst u_tile$tile] findITerm clk] connect [lindex $tile_leaves $tile]
}

# The lockup latches ahead of a tile open at the falling edge of that tile's clk pin,
# not of its registers, which come the tile's insertion delay later. A latch clocked with
# the registers would leave its output half a cycle less that insertion delay to reach
# the next tile in functional timing. The latches of a tile span its width, about 100 um
# of wire, on which a BUFx4 left 86.5 ps of slew at TT against the 60 ps limit (r08).
dict for {tile iterms} $lockups {
  set sum_x 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $iterms]}]]
  set net [clock_buffer clk_lockup_$tile [lindex $tile_leaves $tile] $x [expr {$north_y + 0.54}] BUFx12f_ASAP7_75t_L]
  foreach iterm $iterms {
    $iterm connect $net
  }
}
set north_leaves [build_trunk clk_north_trunk $root [expr {$north_y + 0.54}]]
set south_leaves [build_trunk clk_south_trunk $root $south_y]
set west $root
foreach {name offset} {clk_west_0 0 clk_west_1 -0.5 clk_west_2 -1 clk_west_3 -1.5 clk_west_4 -2 clk_west_5 -2.5 clk_west_6 -3 clk_west_7 -3.5} {
  set west [clock_buffer $name $west [expr {$middle_x + $offset * $pitch}] [expr {$north_y + 1.08}]]
}
set west [clock_buffer clk_west $west [expr {$tile_origin_x / 2}] $middle_y]
set tree_nets [list $west]
dict for {group iterms} $groups {
  if {$group eq "west"} {
    set net $west
  } else {
    regexp {([a-z]+)(\d)} $group -> band column
    set net [lindex [set ${band}_leaves] $column]
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend tree_nets $net
}
global_connect

# a tree below each leaf and the west block's buffer, and reg_clk's from the west edge
clock_tree_synthesis -clk_nets [concat [lsort -unique [lmap net $tree_nets {$net getName}]] reg_clk] \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# The tiles' registers come the tile's own insertion delay, from its slow Liberty view,
# after their clk pins. Delay buffers ahead of whichever group is earliest bring the mean
# arrivals of the tiles, both bands and the west block within half a stage of the group
# that came latest.
set library [open [lindex [block_libs SS] 0]]
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} [read $library] -> insertion]} {
  error "no clock insertion delay in the tile's slow view"
}
close $library
set heads [dict create tiles clk_tile_trunk_0_0 north clk_north_trunk_0_0 south clk_south_trunk_0_0 west clk_west_0]
set_propagated_clock [all_clocks]

# Arrivals are judged on global-route parasitics, since the crowded north band routes its
# trunk slower than the south band: 50 ps a leg against 30, where the placement estimate
# gives both 30. The delay stages added below have no route and count by their cells.
detailed_placement
global_route -congestion_iterations 100
for {set stage 0} {$stage < 40} {incr stage} {
  estimate_parasitics -global_routing
  set sums [dict create tiles 0.0 north 0.0 south 0.0 west 0.0]
  set counts [dict create tiles 0 north 0 south 0 west 0]
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set arrival [get_property $pin arrival_max_rise]
    if {[string match scan_lockup_* [[$iterm getInst] getName]]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $tile_master} {
      set group tiles
      set arrival [expr {$arrival + $insertion}]
    } elseif {[ord::dbu_to_microns $x] < $tile_origin_x} {
      set group west
    } else {
      set group [expr {[ord::dbu_to_microns $y] > $middle_y ? "north" : "south"}]
    }
    dict set sums $group [expr {[dict get $sums $group] + $arrival}]
    dict incr counts $group
  }
  set means [dict map {group sum} $sums {expr {$sum / [dict get $counts $group]}}]
  puts "clock: registers' mean arrival [dict map {group mean} $means {format %.1f $mean}]"
  if {$stage == 0} {
    set target [lindex [lsort -real -decreasing -stride 2 -index 1 $means] 0]
  }
  set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
  if {[dict get $means $target] - [dict get $means $earliest] < 12.5} break
  set head [[$block findInst [dict get $heads $earliest]] findITerm A]
  lassign [$head getAvgXY] found x y
  delay_pins [list $head] 1 BUFx4_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] clk_delay_$stage
}

# repair must not buffer the trunks, which would make their branches unequal
foreach net [$block getNets] {
  if {[regexp {^clk_(root|tile_trunk|north_trunk|south_trunk|west|lockup)} [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# the top's own chains again, by clock leaf (chains 0 to 7 pass through the tiles and
# their lockup latches and keep their order)
source $repo/flow/lib/scan.tcl
order_chains_by_leaf {8 9}
