# the change is reported at the typical corner too
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "SS TT FF"
}
source [file join [file dirname [info script]] .. lib open.tcl]
source $repo/flow/lib/report.tcl
source $repo/flow/lib/timing.tcl
source $repo/flow/lib/scan.tcl
source $repo/flow/lib/taps.tcl
source $repo/flow/lib/spares.tcl
set ::clock_tree_built 1
set base_db [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "$repo/build/$level/6_final.odb"}]
open_stage $base_db
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the routed base, before any change: every instance, fill included, and each net's pins
proc place_key {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set base_insts [dict create]
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] [place_key $inst]
}
proc pin_ids {net} {
  return [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}
set base_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  dict set base_nets [$net getName] [pin_ids $net]
}
proc changed_net {net} {
  global base_nets
  set name [$net getName]
  return [expr {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [pin_ids $net]}]
}

# a wire as the steps of its paths, and a wire of either type from them
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
proc wire_ops {net} {
  global decoder
  set wire [$net getWire]
  set ops {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $op {
      0 {
        set layer [$decoder getLayer]
        set rule NULL
        if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend ops [list path $layer $rule]
      }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point {*}[$decoder getPoint_ext]] }
      7 { lappend ops [list via [$decoder getTechVia]] }
      8 {
        set at [$decoder getJunctionId]
        lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$at + $offset}]}]]
      }
      default { error "eco: the wire of [$net getName] has opcode $op" }
    }
  }
  return $ops
}

proc make_wire {net type ops} {
  global encoder
  $encoder begin [odb::dbWire_create $net]
  foreach item $ops {
    set values [lrange $item 1 end]
    switch [lindex $item 0] {
      path {
        lassign $values layer rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      point { $encoder addPoint {*}$values }
      via { $encoder addTechVia {*}$values }
      rect { $encoder addRect {*}$values }
    }
  }
  $encoder end
}

proc set_wire_type {net type} {
  set ops [wire_ops $net]
  odb::dbWire_destroy [$net getWire]
  make_wire $net $type $ops
}

# each net's wires and guides, as the route stage left them
set base_wires [dict create]
set base_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    dict set base_wires [$net getName] [wire_ops $net]
  }
  dict set base_guides [$net getName] [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]
  }]
}

# Scan chains from scan_in to scan_out, through the repair buffers on the way. Each
# flop's QN carries the chain on, so every flop inverts it.
proc chain_step {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [$iterm getInst]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && ![string match spare_* [[$iterm getInst] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: a scan chain forks or ends at [$net getName]"
  }
  return [lindex $found 0]
}

proc chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set next [chain_step $net]
      if {[string match scan_out* $next]} break
      lappend flops [$next getName]
      set net [[$next findITerm QN] getNet]
    }
    if {$next ne "scan_out\[$chain\]"} {
      error "eco: scan chain $chain leaves at $next"
    }
    lappend chains $flops
  }
  return $chains
}
set base_chains [chains]

# the revision's new registers and the cells of lane 0 that read its start value, from
# its synthesis
set new_registers [dict create]
set start_pins [dict create]
set synth [open $build/1_synth.v]
set prefix ""
set cell ""
while {[gets $synth line] >= 0} {
  if {[regexp {^module (\S+)} $line -> module]} {
    set prefix [expr {[regexp {\$bcu_tile\.(\S+)$} $module -> path] ? "[string map {. /} $path]/" : ""}]
  } elseif {[regexp {^\s+(\w+_ASAP7_75t_\w+)\s+(\S+)\s+\($} $line -> master name]} {
    set cell $prefix[string trimleft $name \\]
    if {[string match DFFHQN* $master]} {
      dict set new_registers [lindex [split $cell $] 0] 1
    }
  } elseif {$prefix eq "u_lane_0/" && [regexp {^\s+\.(\w+)\(start_value\[(\d+)\]\)} $line -> pin bit] && $bit < 28} {
    dict lappend start_pins $bit [list $cell $pin]
  }
}
close $synth
if {[dict size $start_pins] != 28} {
  error "eco: lane 0 reads [dict size $start_pins] start value bits, expected 28"
}
foreach register [concat u_control/round [lmap bit {1 2 3} {format {swap_history[%d]} $bit}] \
  [lmap bit [dict keys $start_pins] {format {start_value_0[%d]} $bit}]] {
  if {![dict exists $new_registers $register]} {
    error "eco: the revision's synthesis has no new register $register"
  }
}

# DB names escape the brackets of a flattened register name
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# existing registers by name, and their outputs
set register_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set register_cells [lindex [split [string map {\\ ""} [$inst getName]] $] 0] $inst
  }
}
proc register {name} {
  if {![dict exists $::register_cells $name]} {
    error "eco: no register $name"
  }
  return [dict get $::register_cells $name]
}

proc inverted {name} {
  return [[[register $name] findITerm QN] getNet]
}

# Free spare cells by kind: gates whose output is open and flops whose D is still on the
# island's tie. A flop serves only a register of its own clock, and every register of
# the change is on the gated clock.
set gated_nets [tree_nets [$block findNet gated_clk]]
set spares [dict map {kind master} $spare_kit {list}]
foreach inst [$block getInsts] {
  if {![regexp {^spare_.+_([a-z]+[0-9]*)_[0-9]+$} [$inst getName] -> kind] || ![dict exists $spare_kit $kind]} continue
  if {$kind eq "flop"} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || ![string match spare_*_low [$data getName]]} continue
    if {[[$inst findITerm CLK] getNet] ni $gated_nets} continue
  } elseif {[[$inst findITerm Y] getNet] ne "NULL"} continue
  dict lappend spares $kind $inst
}
set free_count [dict map {kind insts} $spares {llength $insts}]
puts "eco: free spare cells [lsort -stride 2 $free_count]"

# The change as gates on spare kinds. A signal is a net of the base or the name of a
# gate, whose output it is; a flop's output is its QN. Base pins that the change moves
# to a signal of its own are kept in retarget.
set gates [dict create]
set order {}
set retarget {}
proc gate {name kind inputs} {
  dict set ::gates $name [list $kind $inputs]
  lappend ::order $name
  return $name
}
proc flop {name register data} {
  dict set ::gates $name [list flop [list D $data] $register]
  lappend ::order $name
  return $name
}
proc move_pin {iterm signal} {
  lappend ::retarget $iterm $signal
}

# the true value of a net that only has its inverse: an inverter already on it, or a spare
proc true_value {net name} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return [gate $name inv [list A $net]]
}

# a net past the buffers that a port drives alone
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}
set reset [port_net bc_reset]

# The bank pins and the fetch's start get their new logic in front of the pin, so that
# the frozen cells keep their function.
proc insert_before {iterm name kind inputs input} {
  move_pin $iterm [gate $name $kind [dict merge $inputs [list $input [$iterm getNet]]]]
}

# ROUND, loaded from bc_data[0] by a configuration command to word 0 while the tile is
# idle. state[0] is the idle state of the one-hot state register.
gate config_idle_n or2 [list A [inverted u_control/command_valid] B [inverted "u_control/state\[0\]"]]
gate config_command nor2 [list A config_idle_n B [inverted "u_control/command_code\[1\]"]]
gate word_zero_low and2 [list A [inverted "u_control/command_address\[0\]"] B [inverted "u_control/command_address\[1\]"]]
gate word_zero_high and2 [list A [inverted "u_control/command_address\[2\]"] B [inverted "u_control/command_address\[3\]"]]
gate word_zero_address and2 {A word_zero_low B word_zero_high}
gate word_zero and2 [list A word_zero_address B [inverted "u_control/command_code\[0\]"]]
gate round_write_n nand2 {A config_command B word_zero}
gate round_write inv {A round_write_n}
gate round_next_n ao22 [list A1 round_write A2 [inverted "u_control/bank_write_data\[0\]"] B1 round_write_n B2 round_n]
gate round_next nor2 [list A $reset B round_next_n]
flop round_n u_control/round round_next

# First issue of each target, one to three cycles on. The swap gets an inverter of its
# own, since the fetch's is at its slew limit.
gate target_swap_n inv [list A [$block findNet target_swap]]
gate swap_history_next_1 nor2 [list A $reset B target_swap_n]
flop swap_history_1_n "swap_history\[1\]" swap_history_next_1
gate swap_history_next_2 nor2 [list A $reset B swap_history_1_n]
flop swap_history_2_n "swap_history\[2\]" swap_history_next_2
gate swap_history_next_3 nor2 [list A $reset B swap_history_2_n]
flop swap_history_3_n "swap_history\[3\]" swap_history_next_3

# init_j read on lane 0's bank two cycles after the swap while ROUND is set, at word
# 144 + j with j from the MAC loop's target counter. A bank command (the bank's write
# enable) and the source load keep their priority over it, as in the RTL, because the
# proof compares the bank's inputs in every state, reachable or not.
set bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [string match [dict get $sram_patterns bank0] [string map {\\ ""} [$inst getName]]]} {
    set bank $inst
  }
}
if {$bank eq ""} {
  error "eco: no lane 0 bank"
}
gate init_idle_n or2 [list A [inverted u_control/running] B round_n]
gate init_read nor2 {A init_idle_n B swap_history_2_n}
gate init_blocked nand2 [list A init_read B [inverted u_control/load_read]]
gate init_select nor2 [list A init_blocked B [[$bank findITerm we_in] getNet]]
gate init_select_n inv {A init_select}
set target_n [lmap bit {0 1 2 3 4 5} {inverted "u_mac_control/target\[$bit\]"}]
set init_address {}
foreach bit {0 1 2 3} {
  lappend init_address [true_value [lindex $target_n $bit] target_$bit]
}
lappend init_address [lindex $target_n 4]
lappend init_address [gate init_address_5 xor2 [list A [lindex $target_n 4] B [lindex $target_n 5]]]
lappend init_address [gate init_address_6 nor2 [list A [lindex $target_n 4] B [lindex $target_n 5]]]
foreach bit {0 1 2 3 4 5 6} {
  insert_before [$bank findITerm "addr_in\[$bit\]"] bank_address_$bit ao22 \
    [list A1 init_select A2 [lindex $init_address $bit] B1 init_select_n] B2
}
insert_before [$bank findITerm "addr_in\[7\]"] bank_address_7 or2 {A init_select} B
insert_before [$bank findITerm ce_in] bank_enable or2 {A init_select} B

# the next target's prefetch waits out the cycle after the swap, which leaves the bank
# free for the init_j read
set active [register "u_fetch/read_valid_1"]
insert_before [$active findITerm D] fetch_start oa21 \
  [list A1 [true_value [[$active findITerm QN] getNet] fetch_active] A2 swap_history_1_n] B

# Start register, loaded three cycles after each first issue with init_j, or with zero
# while ROUND is clear. Its true value, from an inverter on each QN, replaces the tie
# cells on lane 0's start value. A flop that stored the inverted value would save the
# inverters, but equivalence is proved register by register, and 85 registers' next
# states then differed from the synthesized ones. The two terms that all 28 bits share
# are buffered (442 ps of slew unbuffered).
gate start_load_init nor2 {A swap_history_3_n B round_n}
gate start_load_init_buffer buf4 {A start_load_init}
gate start_hold buf4 {A swap_history_3_n}
foreach bit [lsort -integer [dict keys $start_pins]] {
  gate start_next_$bit ao22 [list A1 start_load_init_buffer A2 [[$bank findITerm "rd_out\[$bit\]"] getNet] \
    B1 start_hold B2 start_value_$bit]
  flop start_value_${bit}_n "start_value_0\[$bit\]" start_next_$bit
  gate start_value_$bit inv [list A start_value_${bit}_n]
  foreach pin [dict get $start_pins $bit] {
    lassign $pin cell name
    set iterm [[$block findInst [db_name $cell]] findITerm $name]
    set tie [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "eco: $cell/$name is not tied low"
    }
    move_pin $iterm start_value_$bit
  }
}
set kind_needs [dict create]
foreach name $order {
  dict incr kind_needs [lindex [dict get $gates $name] 0]
}
puts "eco: [llength $order] gates, [lsort -stride 2 $kind_needs]"
dict for {kind count} $kind_needs {
  if {[llength [dict get $spares $kind]] < $count} {
    error "eco: the change needs $count spare $kind cells"
  }
}

# The bounding box of every signal's pins apart from the gates of the change: the base
# pins of a net, and the base pins that a gate's output takes over.
proc grow {box x y} {
  if {$box eq ""} {
    return [list $x $y $x $y]
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
set base_boxes [dict create]
foreach {iterm signal} $retarget {
  lassign [$iterm getAvgXY] found x y
  dict set base_boxes $signal [grow [expr {[dict exists $base_boxes $signal] ? [dict get $base_boxes $signal] : ""}] $x $y]
}
set readers [dict create]
foreach name $order {
  foreach signal [dict values [lindex [dict get $gates $name] 1]] {
    dict lappend readers $signal $name
    if {![dict exists $gates $signal] && ![dict exists $base_boxes $signal]} {
      set box ""
      foreach iterm [$signal getITerms] {
        lassign [$iterm getAvgXY] found x y
        set box [grow $box $x $y]
      }
      dict set base_boxes $signal $box
    }
  }
}

# Each gate takes the free spare of its kind that adds the least to the bounding boxes of
# the signals it connects, ties going to the spare nearest its inputs. A branch on a net
# of the base counts twice, since it slows the base's own paths: it keeps the start
# register beside bank 0's read data rather than beside the select gates. Every gate takes
# the best spare in turn, first with the gates chosen before it and then with all of
# them, until none can find a better one.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc signal_distance {signal name x y} {
  global gates readers base_boxes chosen
  set box [expr {[dict exists $base_boxes $signal] ? [dict get $base_boxes $signal] : ""}]
  set others [expr {[dict exists $readers $signal] ? [dict get $readers $signal] : {}}]
  if {[dict exists $gates $signal]} {
    lappend others $signal
  }
  foreach other $others {
    if {$other ne $name && [dict exists $chosen $other]} {
      set box [grow $box {*}[dict get $chosen $other centre]]
    }
  }
  if {$box eq ""} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}
proc spare_cost {name inst} {
  lassign [centre $inst] x y
  set inputs 0
  foreach signal [dict values [lindex [dict get $::gates $name] 1]] {
    set weight [expr {[dict exists $::gates $signal] ? 1 : 2}]
    incr inputs [expr {$weight * [signal_distance $signal $name $x $y]}]
  }
  return [list [expr {$inputs + [signal_distance $name $name $x $y]}] $inputs]
}
proc choose_spare {name} {
  global gates spares taken chosen
  set kind [lindex [dict get $gates $name] 0]
  set best ""
  set best_cost ""
  foreach inst [dict get $spares $kind] {
    if {[dict exists $taken $inst] && [dict get $taken $inst] ne $name} continue
    set cost [spare_cost $name $inst]
    if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
        ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best $inst
      set best_cost $cost
    }
  }
  return $best
}
proc take_spare {name inst} {
  global taken chosen
  if {[dict exists $chosen $name]} {
    dict unset taken [dict get $chosen $name inst]
  }
  dict set taken $inst $name
  dict set chosen $name [dict create inst $inst centre [centre $inst]]
}
set taken [dict create]
set chosen [dict create]
foreach name $order {
  take_spare $name [choose_spare $name]
}
for {set round 1} {$round <= 20} {incr round} {
  set moves 0
  foreach name $order {
    set current [dict get $chosen $name inst]
    set best [choose_spare $name]
    if {$best ne $current && [lindex [spare_cost $name $best] 0] < [lindex [spare_cost $name $current] 0]} {
      take_spare $name $best
      incr moves
    }
  }
  puts "eco: spare choice, round $round, $moves gates moved"
  if {$moves == 0} break
}

# Gates and the tie are dont_touch in the base, which also bars reconnecting them
# (ODB-0370), so each spare loses it as it is taken.
set signal_nets [dict create]
set used {}
foreach name $order {
  set inst [dict get $chosen $name inst]
  $inst setDoNotTouch 0
  lappend used $inst
  if {[lindex [dict get $gates $name] 0] eq "flop"} {
    dict set signal_nets $name [[$inst findITerm QN] getNet]
  } else {
    set net [odb::dbNet_create $block rne_$name]
    [$inst findITerm Y] connect $net
    dict set signal_nets $name $net
  }
}
proc signal_net {signal} {
  return [expr {[dict exists $::signal_nets $signal] ? [dict get $::signal_nets $signal] : $signal}]
}
foreach name $order {
  set inst [dict get $chosen $name inst]
  dict for {pin signal} [lindex [dict get $gates $name] 1] {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [signal_net $signal]
  }
}
set left {}
foreach {iterm signal} $retarget {
  lappend left [$iterm getNet]
  $iterm disconnect
  $iterm connect [signal_net $signal]
}

# The tie cells of the start value stay in place without loads. Their nets are taken off
# until the route is done, since the router stops on a net with its driver alone
# (DRT-0222), and are put back after it with the tie alone on each, no wire: a cell
# with no pin on a net drops out of the netlist, and the frozen check counts it removed.
set idle_ties {}
foreach net [lsort -unique $left] {
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set output [lindex [$net getITerms] 0]
    lappend idle_ties [list $output [$net getName]]
    $output disconnect
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $idle_ties] tie cells left without loads"
foreach name $order {
  set inst [dict get $chosen $name inst]
  lassign [dict get $gates $name] kind inputs register
  puts "eco: $name [expr {$register ne "" ? "($register) " : ""}]on [$inst getName]"
}

# the chains keep every flop in its place, the spare flops that the change took included
if {[chains] ne $base_chains} {
  error "eco: the scan chains differ from the base"
}
puts "eco: scan chains of [lmap members $base_chains {llength $members}] flops, as in the base"

# The whole tile is routed globally afresh for the timing of the change, as in the route
# stage, with the wires of the base put aside until the detailed route.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -congestion_iterations 100 -congestion_report_file $build/reports/6_eco_congestion.rpt
estimate_parasitics -global_routing

# Paths of the change: through the outputs of the spares that it took. The timer takes
# the escaped brackets of a name as a pattern, so each bracket is matched by a wildcard.
proc sta_pin {iterm} {
  return [get_pins [string map {\\[ ? \\] ?} [$iterm getName]]]
}
proc eco_outputs {} {
  set outputs {}
  foreach inst $::used {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs {*}[sta_pin $iterm]
      }
    }
  }
  return $outputs
}
proc eco_paths {delay count args} {
  return [find_timing_paths -through [eco_outputs] -path_delay $delay -sort_by_slack -group_path_count $count {*}$args]
}
proc eco_slack {delay args} {
  set paths [eco_paths $delay 1 {*}$args]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30}]
}

# slew and capacitance over their limits on the nets that the change made or loaded
proc eco_electrical {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [changed_net $net]} {
      foreach iterm [$net getITerms] {
        dict set pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] 1
      }
    }
  }
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::redirectStringEnd]
  set count 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin] && [dict exists $pins $pin]} {
      incr count
    }
  }
  return $count
}

set setup_slack [eco_slack max]
set hold_slack [eco_slack min]
set electrical [eco_electrical]
puts [format "eco: paths of the change at global route, setup %.1f ps, hold %.1f ps, %d pins over their slew or capacitance limit" \
  $setup_slack $hold_slack $electrical]
if {$setup_slack < 0 || $electrical > 0} {
  error "eco: the change misses setup or an electrical limit, which spare cells cannot repair here"
}

# Hold is repaired with the islands' hold cells, since the change adds no cell: one more
# hold cell a round in front of the last pin that the change connected on each short
# path. The margin is that of the 1.1 change, whose first run, repaired only below zero,
# left the new scan paths 4.7 ps at sign-off, and the top's flat timing reads hold inside
# a tile a few ps worse than the tile alone.
set eco_hold_margin 12
set eco_pins [dict create]
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      dict set eco_pins [get_full_name [sta_pin $iterm]] $iterm
    }
  }
}
foreach {iterm signal} $retarget {
  dict set eco_pins [get_full_name [sta_pin $iterm]] $iterm
}
set hold_cells 0
for {set round 1} {$round <= 4} {incr round} {
  set short [dict create]
  foreach path [eco_paths min 200 -slack_max $eco_hold_margin -endpoint_path_count 1] {
    set last ""
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[dict exists $eco_pins $name]} {
        set last [dict get $eco_pins $name]
      }
    }
    if {$last ne ""} {
      dict set short $last 1
    }
  }
  if {![dict size $short]} break
  global_route -start_incremental
  foreach iterm [dict keys $short] {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach inst [dict get $spares hold] {
      if {[dict exists $taken $inst]} continue
      lassign [centre $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no spare hold cell left"
    }
    set name hold_[incr hold_cells]
    dict set taken $best $name
    lappend used $best
    $best setDoNotTouch 0
    set net [$iterm getNet]
    $iterm disconnect
    set delayed [odb::dbNet_create $block rne_$name]
    [$best findITerm A] disconnect
    [$best findITerm A] connect $net
    [$best findITerm Y] connect $delayed
    $iterm connect $delayed
    dict set eco_pins [get_full_name [sta_pin [$best findITerm A]]] [$best findITerm A]
    puts "eco: $name on [$best getName] before [$iterm getName]"
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "eco: hold round %d, %d pins delayed, setup %.1f ps, hold %.1f ps" $round [dict size $short] \
    [eco_slack max] [eco_slack min]]
}
set setup_slack [eco_slack max]
set hold_slack [eco_slack min]
if {$setup_slack < 0 || $hold_slack < 0 || [eco_electrical] > 0} {
  error "eco: the change misses its timing after the hold repair"
}

# The change may add, remove, resize or move no cell, fill included.
set unchanged 0
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]] && [dict get $base_insts [$inst getName]] eq [place_key $inst]} {
    incr unchanged
  }
}
if {$unchanged != [dict size $base_insts] || [llength [$block getInsts]] != [dict size $base_insts]} {
  error "eco: [expr {[llength [$block getInsts]] - $unchanged}] cells differ from the base"
}

# Only the nets that the change touched are routed again. Every other net gets its wires
# back and every net of the base its guides, and the touched nets of the base follow the
# guides of their old route, which the detailed router extends to their new pins. Fresh
# guides sent the bank's 28 read data nets through full gcells, where the router left
# hundreds of markers (r13).
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [changed_net $net]} {
    dict set touched $net 1
  }
}
set kept 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $base_guides $name]} continue
  if {![dict exists $touched $net] && [dict exists $base_wires $name]} {
    make_wire $net ROUTED [dict get $base_wires $name]
    incr kept
  }
  $net clearGuides
  foreach guide [dict get $base_guides $name] {
    lassign $guide layer via_layer x_min y_min x_max y_max congested on_term
    set box [odb::Rect]
    $box init $x_min $y_min $x_max $y_max
    [odb::dbGuide_create $net $layer $via_layer $box $congested] setIsConnectedToTerm $on_term
  }
}
puts "eco: [dict size $touched] nets changed, $kept wires of the base kept"

# signal nets with a wire on M1 to M3 within a micron of the given cells, in bins of a micron
proc nets_beside {cells} {
  global block decoder
  set bin 1000
  set near [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $bin) / $bin}]} {$x <= ([$box xMax] + $bin) / $bin} {incr x} {
      for {set y [expr {([$box yMin] - $bin) / $bin}]} {$y <= ([$box yMax] + $bin) / $bin} {incr y} {
        dict set near $x,$y 1
      }
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    set low 0
    set last {}
    set found 0
    while {!$found && [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_PATH} {
        set low [expr {[[$decoder getLayer] getRoutingLevel] <= 3}]
        set last {}
      } elseif {$low && $op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {$last eq ""} {
          set last [list $x $y]
        }
        lassign $last last_x last_y
        for {set i [expr {min($x, $last_x) / $bin}]} {$i <= max($x, $last_x) / $bin} {incr i} {
          for {set j [expr {min($y, $last_y) / $bin}]} {$j <= max($y, $last_y) / $bin} {incr j} {
            if {[dict exists $near $i,$j]} {
              set found 1
            }
          }
        }
        set last [list $x $y]
      }
    }
    if {$found} {
      lappend nets $net
    }
  }
  return $nets
}

# The router takes a wire that ends on a gcell edge inside a pin of its net for a
# connection to that pin, and stops (DRT-1231) when none of the pin's access points lies
# in the same worker, so these nets are routed again.
proc nets_ending_on_edges {} {
  global block decoder
  set grid [$block getGCellGrid]
  set edges_x [dict create]
  set edges_y [dict create]
  foreach x [$grid getGridX] {
    dict set edges_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set edges_y $y 1
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set ends {}
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        if {$extension == 0 && ([dict exists $edges_x $x] || [dict exists $edges_y $y])} {
          lappend ends $x $y
        }
      }
    }
    set found 0
    foreach {x y} $ends {
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set found 1
        }
      }
    }
    if {$found} {
      lappend nets $net
    }
  }
  return $nets
}

# Every wire that the change left alone is fixed for the router, the clock nets' always
# and the others' unless they pass within a micron of a spare that the change took, where
# they may have to make room for its pins. The router never rips up a fixed wire, reports
# no marker between two fixed shapes and writes back only the other nets. A routed tile
# read back shows it some 500 markers between its own wires (496 on the base of release
# 1.0, most of them end-of-line keep-outs on M2 and M3), which it would otherwise rip up
# across the whole tile.
set movable $touched
set edge_ends 0
foreach net [nets_ending_on_edges] {
  if {![dict exists $movable $net]} {
    odb::dbWire_destroy [$net getWire]
    dict set movable $net 1
    incr edge_ends
  }
}
set beside 0
foreach net [nets_beside $used] {
  if {![dict exists $movable $net] && [$net getSigType] ne "CLOCK"} {
    dict set movable $net 1
    incr beside
  }
}
set fixed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $movable $net]} continue
  set_wire_type $net FIXED
  lappend fixed $net
}
puts "eco: [llength $fixed] wires fixed for the router, $beside kept movable beside the spares,\
  $edge_ends cleared for ending on a gcell edge in a pin"

# The detailed router runs its own schedule of passes without those that rip up every net
# in reach (passes 17, 25, 33 and on), which would route the whole tile again. The first
# three route only the nets without wires. A pass is size, offset, maze iterations, DRC,
# marker and fixed shape costs, marker decay, rip-up (0 at markers, 2 near them, 3 the
# unrouted nets) and whether it keeps to the guides.
file delete $build/reports/6_eco_drc.rpt
detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1 -single_step_dr
foreach step {
  {7 0 3 8 0 8 0.95 3 1} {7 -2 3 8 8 8 0.95 3 1} {7 -5 3 8 8 8 0.95 3 1}
  {7 0 8 8 32 16 0.95 0 0} {7 -1 8 8 32 16 0.95 0 0} {7 -2 8 8 32 16 0.95 0 0}
  {7 -3 8 8 32 16 0.95 0 0} {7 -4 8 8 32 16 0.95 0 0} {7 -5 8 8 32 16 0.95 0 0}
  {7 -6 8 8 32 16 0.95 0 0} {7 0 8 16 32 24 0.95 0 0} {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 24 0.95 0 0} {7 -3 8 16 32 24 0.95 0 0} {7 -4 8 16 32 24 0.95 0 0}
  {7 -5 8 16 32 32 0.95 0 0} {7 -6 8 16 32 32 0.95 0 0}
  {7 0 8 32 32 32 0.95 0 0} {7 -1 8 32 32 32 0.95 0 0} {7 -2 8 32 32 80 0.95 0 0}
  {7 -3 8 32 32 80 0.95 0 0} {7 -4 8 32 32 80 0.95 0 0} {7 -5 8 8 32 80 0.95 2 0}
  {7 -6 8 32 32 80 0.95 0 0}
  {7 0 8 64 64 80 0.95 0 0} {7 -1 8 64 64 80 0.95 0 0} {7 -2 8 64 64 80 0.95 0 0}
  {7 -3 8 64 64 80 0.95 0 0} {7 -4 8 8 32 400 0.95 2 0} {7 -5 8 64 64 400 0.95 0 0}
  {7 -6 8 64 64 400 0.95 0 0}
  {7 0 8 128 128 400 0.95 0 0} {7 -1 8 128 128 400 0.95 0 0} {7 -2 8 128 128 400 0.95 0 0}
  {7 -3 8 8 32 400 0.95 2 0} {7 -4 8 128 128 400 0.95 0 0} {7 -5 8 128 128 400 0.95 0 0}
  {7 -6 8 128 128 800 0.99 0 0}
  {7 0 16 128 128 800 0.99 0 0} {7 -1 16 128 128 800 0.99 0 0} {7 -2 16 8 32 800 0.99 2 0}
  {7 -3 16 128 128 800 0.99 0 0} {7 -4 16 128 128 800 0.99 0 0} {7 -5 16 128 128 800 0.99 0 0}
  {7 -6 16 128 128 800 0.99 0 0}
} {
  drt::step_dr {*}$step
  if {[detailed_route_num_drvs] == 0} break
}
drt::step_end
foreach net $fixed {
  set_wire_type $net ROUTED
}

set markers 0
if {[file exists $build/reports/6_eco_drc.rpt]} {
  set report [open $build/reports/6_eco_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
puts "eco: $markers markers from the router"
if {$markers > 0} {
  error "the changed layout has $markers markers"
}
check_placement

# nets whose wires differ from the base's, those that the change removed included, and
# the clock nets among them
set rerouted 0
set clocks_rerouted 0
dict for {name wire} $base_wires {
  if {[$block findNet $name] eq "NULL"} {
    incr rerouted
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [expr {[$net getWire] eq "NULL" ? {} : [wire_ops $net]}]
  set base [expr {[dict exists $base_wires $name] ? [dict get $base_wires $name] : {}}]
  if {$wire ne $base} {
    incr rerouted
    if {[$net getSigType] eq "CLOCK"} {
      incr clocks_rerouted
    }
  }
}
if {$clocks_rerouted > 0} {
  error "eco: the router changed $clocks_rerouted clock nets"
}

# a net's routed length, from its wire's paths (dbWire's getLength gives Tcl no number)
proc wire_length {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  set length 0
  set last {}
  foreach item [wire_ops $net] {
    switch [lindex $item 0] {
      path { set last {} }
      point {
        lassign [lrange $item 1 2] x y
        if {$last ne ""} {
          lassign $last last_x last_y
          incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last [list $x $y]
      }
    }
  }
  return $length
}

# the longest connection from a spare that the change took to one of its loads
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set longest 0
set longest_line ""
foreach inst $used {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    lassign [$output getAvgXY] found x y
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} continue
      lassign [$load getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance > $longest} {
        set longest $distance
        set length [wire_length [$output getNet]]
        set longest_line [format "%.1f um from %s to %s, net %s of %.1f um" [expr {$distance / $dbu}] \
          [$output getName] [$load getName] [[$output getNet] getName] [expr {$length / $dbu}]]
      }
    }
  }
}

# the idle ties' nets back, each with the tie alone and no wire
foreach tie $idle_ties {
  lassign $tie output name
  $output connect [odb::dbNet_create $block $name]
}

# database, DEF and netlist go out before extraction, which drops the router's patches
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
report_timing_stage 6_final

# spares taken by kind, against those free in the base
set used_count [dict create]
foreach inst $used {
  regexp {^spare_.+_([a-z]+[0-9]*)_[0-9]+$} [$inst getName] -> kind
  dict incr used_count $kind
}
set lines {}
dict for {kind free} $free_count {
  lappend lines [format "spares %s: %d of %d" $kind [expr {[dict exists $used_count $kind] ? [dict get $used_count $kind] : 0}] $free]
}
lappend lines "spares taken: [llength $used], hold cells among them: $hold_cells"
lappend lines "longest connection from a spare: $longest_line"
lappend lines "nets rerouted: $rerouted, clock nets among them: $clocks_rerouted"
lappend lines "cells added, removed, resized or moved: 0"
lappend lines "scan chains: [lmap members $base_chains {llength $members}] flops, as in the base"
foreach corner $corners {
  lappend lines [format "paths of the change at %s: setup %.1f ps, hold %.1f ps" $corner \
    [eco_slack max -scenes $corner] [eco_slack min -scenes $corner]]
}
set report [open $build/reports/6_eco.txt w]
foreach line $lines {
  puts "eco: $line"
  puts $report $line
}
close $report
