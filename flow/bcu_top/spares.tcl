set block [ord::get_db_block]
set space [spare_free_space]
set spare_width 3.5
set clock_net [[[$block findInst u_tile0] findITerm clk] getNet]
set register_clock [[$block findBTerm reg_clk] getNet]

# Three islands in the west block, each with a flop on either clock, since the register
# port and the sequencer share it. One island over every second tile in each band,
# staggered between the bands, each flop on clk like the band's own registers.
set cells 0
set west_x [expr {$core_margin_x + 1.0}]
foreach {name fraction} {west_0 0.25 west_1 0.5 west_2 0.75} {
  set y [expr {$tile_origin_y + $fraction * $tile_height}]
  incr cells [spare_island space $name $west_x $y $spare_width [list $clock_net $register_clock] $spare_grid_kinds]
}
set north_y [expr {$tile_origin_y + $tile_height + $tile_halo_y + 1.08}]
set south_y [expr {$core_margin_y + 1.08}]
for {set tile 0} {$tile < 8} {incr tile} {
  set x [expr {$tile_origin_x + $tile * ($tile_width + $channel) + ($tile_width - $spare_width) / 2}]
  set y [expr {$tile % 2 ? $north_y : $south_y}]
  set band [expr {$tile % 2 ? "north" : "south"}]
  incr cells [spare_island space ${band}_$tile $x $y $spare_width [list $clock_net] $spare_grid_kinds]
}
puts "spares: $cells spare cells"
