source [file join [file dirname [info script]] open.tcl]
source $repo/flow/lib/report.tcl
source $repo/flow/lib/timing.tcl
source $repo/flow/lib/incremental.tcl
set ::clock_tree_built 1
set database $build/5_route.odb

# Parasitics come before the SDC, which picks the register that the port delays count from
# as it is read, so that the register is the one sign-off picks on extracted wires. Picked
# on the bare wires of the timing stage's output in r19, it read -2.3 ps of hold at FF
# where sign-off read +1.8 ps.
read_db $database
source $platform/setRC.tcl
extract_copy 5_4_repair_1 $database
read_flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# scan_en into the reg_clk registers at the shift period, as in the timing stage
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks reg_clk]

remove_fillers
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $route_layer_adjustment

proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# The timing stage's last pass can leave a crossing between the bands over the slew
# limit and hold under its margin, which its repair never saw on the final wires (r18:
# 360 ps at wire4598/A, driven by a BUFx12f 140 um away in the other band, and -2.3 ps of
# hold at FF). Each buffer or inverter that drives such a pin becomes the strongest of its
# kind and, across the bands, moves under its load, hold is repaired to the timing stage's 10 ps,
# and the router routes again only the nets that changed.
for {set pass 1} {$pass <= 3} {incr pass} {
  if {$pass > 1} {
    extract_copy 5_4_repair_$pass $database
  }
  report_timing_stage 5_4_repair_$pass
  set pins [slew_violators]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {![llength $pins] && $hold >= 10} {
    puts [format "repair eco: pass %d, no pin over its slew limit, worst hold %.1f ps" $pass $hold]
    break
  }
  set before [layout_state]
  global_route -start_incremental
  foreach name $pins {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      puts "repair eco: $name, not a cell pin"
      continue
    }
    set driver [[[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      puts "repair eco: $name, driven from a port"
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV)x\w+_ASAP7_75t_(\w+)$} $master -> kind vt]} {
      puts "repair eco: $name driven by [[$driver getInst] getName] ($master), left as it is"
      continue
    }
    set strongest [expr {$kind eq "BUF" ? "BUFx24_ASAP7_75t_$vt" : "INVx13_ASAP7_75t_$vt"}]
    if {$master ne $strongest} {
      replace_cell [[$driver getInst] getName] $strongest
      puts "repair eco: $name, [[$driver getInst] getName] from $master to $strongest"
    }

    # A driver of a crossing to the other band also moves under its load, so that
    # the net climbs straight to M7 over the tile (wire4112 at 507.8 um drove wire4598 at
    # 526.3 um through 102 um of M6 in the bands).
    set load [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    lassign [$load getAvgXY] found load_x load_y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {[llength [[$driver getNet] getITerms]] == 2 && abs($load_y - $driver_y) > [ord::microns_to_dbu 100]} {
      lassign [[$driver getInst] getLocation] x y
      [$driver getInst] setLocation [expr {$x + $load_x - $driver_x}] $y
      puts "repair eco: $name, [[$driver getInst] getName] moved [format %.1f [ord::dbu_to_microns [expr {$load_x - $driver_x}]]] um to lie under it"
    }
  }
  if {$hold < 10} {
    repair_hold -hold_margin 10 -max_buffer_percent 5
  }
  detailed_placement
  global_route -end_incremental -resistance_aware
  if {[clear_changed_wires $before] == 0} {
    puts "repair eco: pass $pass changed no net"
    break
  }
  file delete $build/reports/5_4_repair_drc.rpt
  detailed_route -output_drc $build/reports/5_4_repair_drc.rpt -droute_end_iter 64 -verbose 1
  set database $build/5_4_repair_$pass.odb
  write_db $database
}

# fill and supply connections as the route stage leaves them
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect
write_db $build/5_4_repair.odb

set markers 0
if {[file exists $build/reports/5_4_repair_drc.rpt]} {
  set report [open $build/reports/5_4_repair_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
puts "repair eco: $markers markers from the router"
if {$markers > 0} {
  error "the repaired layout has $markers markers"
}
