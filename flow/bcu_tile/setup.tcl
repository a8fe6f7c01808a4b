# outline, from the first synthesis at 52% utilization
set die_width 107.136
set die_height 140.130
set core_margin_x 1.026
set core_margin_y 1.080

# macros and their channels
set sram_master fakeram7_256x32
set pin_keepout 3.0
set pin_channel 4.0
set macro_halo_y 1.08

# pins and routing
set pin_layer M5
set top_routing_layer M6
set place_density 0.62
set slvt_limit 0.27

proc block_libs {corner} {
  return {}
}
proc block_lefs {} {
  return {}
}

# SRAM instances by role
set sram_patterns {
  buffer0a *u_buffer_0a/u_ram
  buffer0b *u_buffer_0b/u_ram
  buffer1a *u_buffer_1a/u_ram
  buffer1b *u_buffer_1b/u_ram
  bank0 *u_bank_0/u_ram
  bank1 *u_bank_1/u_ram
}

# Hold margins. On the routed release-1.0 tile (r16) the extracted hold slack of the
# endpoints below 50 ps came out within 6.4 ps under the route stage's placement estimate
# for 99% of them, so the route stage repairs to the post-route margin plus that. The
# post-route repair on extracted wires keeps 8 ps, since flat timing reads hold inside a
# tile 4 to 6 ps worse than the tile alone.
set route_hold_margin 14
set route_hold_buffer_percent 30
set eco_hold_margin 8
