set block [ord::get_db_block]
set clock_net [port_input_net clk]

# a lockup latch at each tile boundary of chains 0 to 7 passes data only while clk is
# low, so that skew between the tiles' clocks cannot cause a hold race in shift. Each sits
# above the scan input that it drives, since a latch has little drive.
set latches 0
for {set tile 0} {$tile < 7} {incr tile} {
  set next [$block findInst u_tile[expr {$tile + 1}]]
  set box [$next getBBox]
  for {set chain 0} {$chain < 8} {incr chain} {
    set input [$next findITerm "scan_in\[$chain\]"]
    set net [[[$block findInst u_tile$tile] findITerm "scan_out\[$chain\]"] getNet]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] "scan_lockup_${tile}_$chain"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock_net
    set latched [odb::dbNet_create $block "scan_lockup_${tile}_${chain}_q"]
    $input disconnect
    $input connect $latched
    [$latch findITerm Q] connect $latched
    lassign [$input getAvgXY] found pin_x pin_y
    $latch setLocation $pin_x [expr {[$box yMax] + [ord::microns_to_dbu 1.0]}]
    $latch setPlacementStatus PLACED
    incr latches
  }
}
puts "scan: $latches lockup latches"

# chain 8 through the clk flops, west block first, then east along the north band and
# back along the south band, chain 9 through the reg_clk flops
set register_port_flops [lmap cell [all_registers -clock reg_clk -cells] {get_full_name $cell}]
set core_flops {}
set port_flops {}
foreach inst [scan_flops] {
  if {[string map {\\ ""} [$inst getName]] in $register_port_flops} {
    lappend port_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set middle_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2}]
set west_flops {}
set north_flops {}
set south_flops {}
foreach inst $core_flops {
  if {[inst_x $inst] < $tile_origin_x} {
    lappend west_flops $inst
  } elseif {[inst_y $inst] > $middle_y} {
    lappend north_flops $inst
  } else {
    lappend south_flops $inst
  }
}
set chain [concat [snake_order $west_flops 5.4] [sort_by_x $north_flops] [lreverse [sort_by_x $south_flops]]]
stitch_chain $chain "scan_in\[8\]" "scan_out\[8\]"
stitch_chain [snake_order $port_flops 5.4] "scan_in\[9\]" "scan_out\[9\]"
