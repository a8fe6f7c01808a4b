set block [ord::get_db_block]

# tiles 0 to 7 from west to east
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [$block findInst u_tile$tile]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $tile_master} {
    error "no $tile_master instance u_tile$tile"
  }
  set x [expr {$tile_origin_x + $tile * ($tile_width + $channel)}]
  place_macro -macro_name u_tile$tile -location [list $x $tile_origin_y] -orientation R0 -exact
}

# channels carry wires only
for {set tile 0} {$tile < 7} {incr tile} {
  set x [expr {$tile_origin_x + $tile * ($tile_width + $channel) + $tile_width}]
  create_blockage -region [list $x $tile_origin_y [expr {$x + $channel}] [expr {$tile_origin_y + $tile_height}]]
}

# rows in the bands and the west block, cut around each tile
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

# pins, evenly on tracks between two positions of an edge
proc place_edge_pins {names edge from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {
        set location [list [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}] [expr {$::die_height - 0.096}]]
        set layer $::pin_layer
        set size {0.024 0.192}
      }
      south {
        set location [list [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}] 0.096]
        set layer $::pin_layer
        set size {0.024 0.192}
      }
      west {
        set location [list 0.096 [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]]
        set layer $::side_pin_layer
        set size {0.192 0.024}
      }
      east {
        set location [list [expr {$::die_width - 0.096}] [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]]
        set layer $::side_pin_layer
        set size {0.192 0.024}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# each tile's slice of both buses on the long edges in front of it
for {set tile 0} {$tile < 8} {incr tile} {
  set x [expr {$tile_origin_x + $tile * ($tile_width + $channel)}]
  place_edge_pins [bits sp_data [expr {32 * $tile}] [expr {32 * $tile + 31}]] north [expr {$x + 1}] [expr {$x + $tile_width - 1}]
  place_edge_pins [bits ntt_data [expr {32 * $tile}] [expr {32 * $tile + 31}]] south [expr {$x + 1}] [expr {$x + $tile_width - 1}]
}

# clock and handshakes in the middle channel
set middle [expr {$tile_origin_x + 4 * $tile_width + 3.5 * $channel}]
place_edge_pins {sp_valid clk sp_ready} north [expr {$middle - 2}] [expr {$middle + 2}]
place_edge_pins {ntt_valid ntt_ready} south [expr {$middle - 2}] [expr {$middle + 2}]

# register port, resets and scan on the west edge, scan inputs toward the north
# where the chains enter tile 0. Chains 0 to 7 leave tile 7 on its south edge and the
# strip at the south end of its east edge.
place_edge_pins [bits scan_out 0 7] east [expr {$core_margin_y + 0.5}] [expr {$tile_origin_y - 0.5}]
set west [concat [bits scan_out 8 9] reg_rst_n [bits reg_rdata 0 31] reg_err reg_ack [bits reg_wdata 0 31] [bits reg_addr 0 15] reg_write reg_req reg_clk rst_n scan_en [bits scan_in 0 9]]
place_edge_pins $west west [expr {$core_margin_y + 1}] [expr {$die_height - $core_margin_y - 1}]

# The core reset synchronizer's output gates sp_ready and ntt_valid, whose pins are at
# the middle. Its flops are fixed in the north band there, since the placer otherwise
# keeps them by rst_n on the west edge, 450 um from the pins.
set sync_x [expr {$core_margin_x + round(($middle - 4 - $core_margin_x) / 0.054) * 0.054}]
set sync_y [expr {$tile_origin_y + $tile_height + $tile_halo_y + 0.54}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == [ord::microns_to_dbu $sync_y]} {
    set sync_orient [$row getOrient]
  }
}
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync/* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setOrient $sync_orient
    $inst setLocation [ord::microns_to_dbu $sync_x] [ord::microns_to_dbu $sync_y]
    $inst setPlacementStatus FIRM
    set sync_x [expr {$sync_x + 2.16}]
  }
}

# The broadcast root drives a stage beside every tile, so its flops are fixed in the rows
# above the reset synchronizer, at the middle of the north band. The placer otherwise
# keeps them by the sequencer in the west block, 800 um from the last stage. This runs
# once the scan swap has given the flops their final size.
proc place_groups {} {
  global middle sync_y core_margin_x
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match u_broadcast/root_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "no broadcast root flops"
  }

  set start [expr {$core_margin_x + round(($middle - 8.0 - $core_margin_x) / 0.054) * 0.054}]
  set row 2
  set x $start
  foreach inst $flops {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    while 1 {
      if {$x + $width > $middle + 8.0} {
        incr row
        set x $start
      }
      set y [expr {$sync_y + 0.27 * $row}]
      set low [ord::microns_to_dbu $x]
      set high [ord::microns_to_dbu [expr {$x + $width}]]
      set free 1
      foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} continue
        set box [$other getBBox]
        if {[$box yMin] == [ord::microns_to_dbu $y] && [$box xMin] < $high && [$box xMax] > $low} {
          set free 0
          break
        }
      }
      if {$free} break
      set x [expr {$x + 0.216}]
    }
    foreach candidate [$block getRows] {
      if {[lindex [$candidate getOrigin] 1] == [ord::microns_to_dbu $y]} {
        $inst setOrient [$candidate getOrient]
      }
    }
    $inst setLocation $low [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
}
