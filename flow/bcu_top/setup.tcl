# strip outline: west block, eight tiles with channels between them, a band above and below
set tile_width 107.136
set tile_height 140.130
set tile_origin_x 13.392
set channel 6.048
set band 4.860
set core_margin_x 1.026
set core_margin_y 1.080
set tile_origin_y [expr {$core_margin_y + $band}]
set die_width [expr {$tile_origin_x + 8 * $tile_width + 7 * $channel + $core_margin_x}]
set die_height [expr {$tile_origin_y + $tile_height + $band + $core_margin_y}]

# tiles and their halos
set tile_master bcu_tile
set tile_halo_x [expr {$channel / 2}]
set tile_halo_y 0.54

# pins and routing
set pin_layer M5
set side_pin_layer M4
set top_routing_layer M7
set place_density 0.45
set slvt_limit 0.27

# the tile's views, those of the round-to-nearest revision when TILE_VIEWS names them
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "$repo/build/bcu_tile"}]
proc block_libs {corner} {
  return [list $::tile_views/bcu_tile_$corner.lib]
}
proc block_lefs {} {
  return [list $::tile_views/bcu_tile.lef]
}

# scan lockup latch at each tile boundary
set lockup_latch DLLx2_ASAP7_75t_L

# the west end of the strip, drawn apart since the whole strip is too long to read
set picture_detail {0 0 240 152}

# No hold margin at the route stage. The placement estimate of the clock arrival at the
# top's leaves was 30 ps early to 43 ps late at FF against the routed, balanced tree
# (r16), so a margin there buffers the wrong paths; the route stage repairs only what the
# estimate shows short (the ports' hold), and the timing stage repairs the rest on
# extracted wires.
set route_hold_margin 0
set route_hold_buffer_percent 60

# Global route keeps a fifth of each layer for the router. At a quarter, the route stage
# of r17 stopped after 94 iterations with 16 gcells one track over, all horizontal, in the
# north band where the input slices' logic crowds beside tile 1; at a fifth it converged
# in 43, with 13% of the strip's tracks in use.
set route_layer_adjustment 0.20

# No repair at global route. Buffers added there found the bands full and were routed
# through the channels and the other band (135 fF on one broadcast bit, -766 ps), so the
# top repairs setup and hold on its routed database instead.
set route_repair_global 0
