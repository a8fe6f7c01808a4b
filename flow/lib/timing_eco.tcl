source [file join [file dirname [info script]] open.tcl]
source $repo/flow/lib/report.tcl
source $repo/flow/lib/timing.tcl
source $repo/flow/lib/taps.tcl
source $repo/flow/lib/incremental.tcl
set ::clock_tree_built 1
set eco_passes [expr {[info exists eco_passes] ? $eco_passes : 4}]
set eco_critical_nets [expr {[info exists eco_critical_nets] ? $eco_critical_nets : 10}]

# The routed database of the level is repaired in passes on the parasitics extracted from
# its wires: the first balances the clock leaves and routes every signal net again, the
# later ones repair slew, setup and hold and route again only the nets that changed.
open_stage [file dirname $build]/5_route.odb
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]

# The clock leaf that feeds a register: the last trunk buffer of a band or of the tiles,
# or the west block's buffer, found by walking up the tree from the register's clock pin.
proc clock_leaf {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set name [[$driver getInst] getName]
    if {[regexp {^clk_(north|south|tile)_trunk_4_\d+$|^clk_west$} $name]} {
      return $name
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the mean arrival at the slow corner of the registers under each clock leaf, a tile's
# registers counted at its clk pin plus the tile's insertion delay from its slow view
proc leaf_arrivals {insertion} {
  global tile_master
  set sums [dict create]
  set counts [dict create]
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match scan_lockup_* [[$iterm getInst] getName]]} continue
    set leaf [clock_leaf $iterm]
    if {$leaf eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[[[$iterm getInst] getMaster] getName] eq $tile_master} {
      set arrival [expr {$arrival + $insertion}]
    }
    if {![dict exists $sums $leaf]} {
      dict set sums $leaf 0.0
      dict set counts $leaf 0
    }
    dict set sums $leaf [expr {[dict get $sums $leaf] + $arrival}]
    dict incr counts $leaf
  }
  return [dict map {leaf sum} $sums {expr {$sum / [dict get $counts $leaf]}}]
}

# A pin over the slew limit, from its name in a timing report
proc find_iterm {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    }
  }
  return "NULL"
}

# The nets between the bands have no placement site between their ends (the channels
# carry wires only). Slew repair split such nets with a BUFx2 at one end, and the 230 um
# it then drove across the strip had 400 to 550 ps of slew (r09); a BUFx24 driving the
# whole crossing still left 336 ps at the far end of 250 um (r10). A buffer or inverter
# that drives a pin over the limit becomes the strongest of its kind (BUFx24 or INVx13),
# and a net from one band to the other gets a BUFx12f in the far band, at the channel
# nearest its driver, where the crossing comes up; any other driver is reported.
proc crossing_x {x} {
  global tile_origin_x tile_width channel
  set best [expr {$tile_origin_x - 0.7}]
  for {set tile 1} {$tile < 8} {incr tile} {
    set centre [expr {$tile_origin_x + $tile * ($tile_width + $channel) - $channel / 2.0}]
    if {abs($centre - $x) < abs($best - $x)} {
      set best $centre
    }
  }
  return $best
}

proc split_crossing {driver load vt index} {
  set block [ord::get_db_block]
  set net [$load getNet]
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$load getAvgXY] found load_x load_y
  set name eco_crossing_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $load disconnect
  $load connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu [crossing_x [ord::dbu_to_microns $driver_x]]] $load_y
  $buffer setPlacementStatus PLACED
  global_connect
}

proc upsize_slew_drivers {pass} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set resized {}
  set split 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set iterm [find_iterm $name]
    if {$iterm eq "NULL"} {
      puts "eco: slew at $name, not a cell pin"
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco: slew at $name, driven from a port"
      continue
    }
    set inst [$driver getInst]
    if {[$inst getName] in $resized} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x\w+_ASAP7_75t_(\w+)$} $master -> kind vt]} {
      puts "eco: slew at $name, driven by [$inst getName] ($master), left as it is"
      continue
    }
    set strongest [expr {$kind eq "BUF" ? "BUFx24_ASAP7_75t_$vt" : "INVx13_ASAP7_75t_$vt"}]
    if {$master ne $strongest} {
      replace_cell [$inst getName] $strongest
      puts "eco: slew at $name, [$inst getName] from $master to $strongest"
    }
    lappend resized [$inst getName]
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found load_x load_y
    if {[llength [$net getITerms]] == 2 && abs($load_y - $driver_y) > [ord::microns_to_dbu 100]} {
      split_crossing $driver $iterm $vt ${pass}_[incr split]
      puts "eco: slew at $name, its crossing from [$inst getName] split by eco_crossing_${pass}_$split"
    } elseif {$master eq $strongest} {
      puts "eco: slew at $name, driven by [$inst getName] ($master) already"
    }
  }
  return [llength $resized]
}

# Post-route clock balance (top only). The tree was balanced by group on global-route
# parasitics; the routed trunks differ by leaf (r08: the west half's leaves 35 to 40 ps
# after the east half's in every trunk). Each leaf whose registers come half a delay stage
# or more before the target gets a chain of delay buffers ahead of its own buffer, so that
# every stage drives only the next one's input. A BUFx4 that took over a leaf's load cost
# 28 ps after a band leaf and 44 to 48 ps at a tile's clk pin, against 24 to 26 ps between
# stages (r19 at SS). A chain still costs about 7 ps more than its stages, because its
# first stage takes the slow edge at the end of the trunk's leg (31 to 39 ps at SS on the
# r19 inputs). The target is the latest leaf of the first balance and stays fixed: a leaf
# that the rounding put past the latest raised the next pass's target, and every pass
# added stages (r19: 30, 16 and 17, the latest leaf at 637, 666 and 690 ps).
proc balance_leaves {pass} {
  global build block balance_target
  set library [open [lindex [block_libs SS] 0]]
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} [read $library] -> insertion]} {
    error "no clock insertion delay in the tile's slow view"
  }
  close $library
  set report [open $build/reports/5_3_clock_leaves_$pass.txt w]
  set means [leaf_arrivals $insertion]
  if {![dict size $means]} {
    close $report
    return 0
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  if {![info exists balance_target]} {
    set balance_target $latest
  }
  set stage_delay 25.0
  set first_stage_extra 7.0
  set added 0
  foreach leaf [lsort [dict keys $means]] {
    set mean [dict get $means $leaf]
    set count [expr {max(0, int(round(($balance_target - $mean - $first_stage_extra) / $stage_delay)))}]
    puts $report [format "%-22s %7.1f ps, %d delay stages" $leaf $mean $count]
    if {$count == 0} continue
    set leaf_inst [$block findInst $leaf]
    set input [$leaf_inst findITerm A]
    set net [$input getNet]
    unset_dont_touch [get_nets [$net getName]]
    lassign [$leaf_inst getLocation] x y
    delay_pins [list $input] $count BUFx4_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] ${leaf}_delay$pass
    set_dont_touch [get_nets [$net getName]]
    for {set stage 0} {$stage < $count} {incr stage} {
      set_dont_touch [get_nets ${leaf}_delay${pass}_${stage}_clock]
    }
    incr added $count
  }
  close $report
  puts "eco: $added clock delay stages at the leaves, target [format %.1f $balance_target] ps,\
    latest leaf at [format %.1f $latest] ps"
  return $added
}

# In the flow scan_en is timed at the functional clock (open.tcl). Into the reg_clk
# registers the clock-to-clock maximum delay would override its multicycle and add clk's
# tree latency at the input's reference pin, so the stage gives it the shift period.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks reg_clk]

remove_fillers
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $route_layer_adjustment

# Pass 1 routes every net again, the clock nets included, from a global route that puts
# the most critical nets on the upper layers. At the top the nets between the bands took
# M2 and M3 for up to 160 um, with 500 to 900 ps of slew at their far ends (r09). A router
# started on a routed database keeps the old wires and assigns tracks to every net again
# (565,000 markers at 90% of its first pass on the routed r08 top, where it was stopped),
# so the first pass clears them all. The route stage's global route can push clock trunks
# round the bands (r12: up to 2.2 ns of insertion at SS after 100 congestion iterations),
# so the leaves are balanced only from pass 2, on this pass's wires.
extract 5_3_routed_1
report_timing_stage 5_3_routed_1
# A level whose tree already allows for the blocks' insertion delay keeps the route
# stage's wires (eco_route_again 0).
if {![info exists eco_route_again] || $eco_route_again} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: wires of $cleared nets cleared"
  # The channels between the tiles keep a fifth of their M3 and M5 tracks, so that the nets
  # crossing the strip climb to M7, over the tiles, rather than run 140 um on the thin
  # vertical layers (net3339 took 151 um of M5 and had 510 ps of slew, r09).
  if {[info exists channel]} {
    for {set tile 0} {$tile < 7} {incr tile} {
      set x [expr {$tile_origin_x + $tile * ($tile_width + $channel) + $tile_width}]
      foreach layer {M3 M5} {
        set_global_routing_region_adjustment [list $x $tile_origin_y [expr {$x + $channel}] \
          [expr {$tile_origin_y + $tile_height}]] -layer $layer -adjustment 0.8
      }
    }
  }
  global_route -congestion_iterations 100 -resistance_aware -critical_nets_percentage $eco_critical_nets \
    -congestion_report_file $build/reports/5_3_congestion.rpt
  detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Later passes repair slew, setup and hold on the extracted wires, and the router, still
# in this session, routes again only the nets that changed.
for {set pass 2} {$pass <= $eco_passes} {incr pass} {
  extract 5_3_routed_$pass
  report_timing_stage 5_3_routed_$pass

  # Clock cells stay where the route stage or the last pass put them. Detailed placement
  # moved trunk buffers by up to a row to make room for hold buffers, and their legs,
  # routed again, made the north trunk's west half up to 28 ps later by the last pass.
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
      [$driver getInst] setPlacementStatus FIRM
    }
  }

  set before [layout_state]
  global_route -start_incremental
  balance_leaves $pass
  upsize_slew_drivers $pass
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 15 -repair_tns 100
  level_step timing
  repair_hold -hold_margin 10 -max_buffer_percent 5
  detailed_placement
  # Named here: without a name, the incremental route wrote its congestion report into
  # the working folder under a file name of one control character (r18, r19).
  global_route -end_incremental -resistance_aware \
    -congestion_report_file $build/reports/5_3_congestion_incremental_$pass.rpt
  if {[clear_changed_wires $before] == 0} {
    puts "eco: pass $pass changed no net"
    break
  }
  detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}
# fill and supply connections as the route stage leaves them
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect
write_db $build/5_route.odb

# The last report comes from a session of its own on the written database. This session
# read the SDC on the route stage's tree, and keeps the register that the port delays count
# from, which the leaves' delay stages then moved.
file mkdir $build/logs
exec env DB=$build/5_route.odb REPORT=5_3_eco openroad -no_init -exit $repo/flow/lib/routed_report.tcl \
  >& $build/logs/5_3_eco_report.log
set summary [open $build/reports/5_3_eco.txt]
foreach line [split [string trim [read $summary]] "\n"] {
  puts "5_3_eco: $line"
}
close $summary

set markers 0
if {[file exists $build/reports/5_route_drc.rpt]} {
  set report [open $build/reports/5_route_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
puts "eco: $markers markers from the router"
if {$markers > 0} {
  error "the repaired layout has $markers markers"
}
