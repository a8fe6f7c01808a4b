set block [ord::get_db_block]
source $repo/flow/lib/taps.tcl

# The builder would give the SRAMs a macro tree of their own, clocked well apart
# from the registers, so their clock pins stay off the net while it runs.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set sram_clock [[[lindex $srams 0] findITerm clk] getNet]
foreach inst $srams {
  [$inst findITerm clk] disconnect
}

# one tree from the clk pin through the pipeline's clock gate
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM clock pin is fed from the gated tree about 40 ps ahead of the registers'
# mean, which eases the macros' 50 ps hold on their inputs. Its buffer stands in front
# of the pin edge, just outside the keep-out.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[register_mean_arrival clk] - 40.0}]
set sinks {}
foreach inst $srams {
  set pin [$inst findITerm clk]
  set box [$inst getBBox]
  lassign [$pin getAvgXY] found x y
  set step [ord::microns_to_dbu [expr {$pin_keepout + 0.5}]]
  set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $step : [$box xMax] + $step}]
  lappend sinks [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $target]
}
hang_on_tree $sram_clock $sinks BUFx8_ASAP7_75t_L

# scan chains again, by clock leaf
source $repo/flow/lib/scan.tcl
order_chains_by_leaf
