source [file join [file dirname [info script]] .. lib open.tcl]
source $repo/flow/lib/report.tcl
source $repo/flow/lib/timing.tcl
source $repo/flow/lib/scan.tcl
source $repo/flow/lib/taps.tcl
set ::clock_tree_built 1
set base_db [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "$repo/build/$design/6_final.odb"}]
open_stage $base_db
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# fill, taps and macros are not counted
proc counted {inst} {
  set type [[$inst getMaster] getType]
  return [expr {$type ni {CORE_SPACER CORE_WELLTAP} && ![[$inst getMaster] isBlock]}]
}

proc place_key {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the routed base, before any change
set base_insts [dict create]
foreach inst [$block getInsts] {
  if {[counted $inst]} {
    dict set base_insts [$inst getName] [place_key $inst]
  }
}
proc pin_ids {net} {
  return [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}
proc changed_net {net} {
  global base_nets base_insts
  set name [$net getName]
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [pin_ids $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $base_insts [$inst getName]] && [dict get $base_insts [$inst getName]] ne [place_key $inst]} {
      return 1
    }
  }
  return 0
}
set base_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  dict set base_nets [$net getName] [pin_ids $net]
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
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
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
      lappend flops $next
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

# DB names escape the brackets of a flattened register name
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the revision's synthesized flops, with their flat names, and the cells of lane 0 that
# read its start value
set new_flops [dict create]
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
      set register [lindex [split $cell $] 0]
      if {[$block findInst [db_name $cell]] eq "NULL"} {
        dict set new_flops $register $cell
      }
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
  if {![dict exists $new_flops $register]} {
    error "eco: the revision's synthesis has no new register $register"
  }
}

# existing registers by name, and their outputs
set register_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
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

set vt L
set new_cells {}
proc new_cell {name master pins} {
  global block vt new_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_$vt] $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}

# a gate and the net it drives
proc gate {name master pins} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  new_cell ${name}_gate $master [dict merge $pins [list Y $net]]
  return $net
}

# the true value of a net that only has its inverse: an inverter already on it, or a new one
proc true_value {net name} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return [gate $name INVx1 [list A $net]]
}

proc new_flop {register} {
  global new_flops
  set name [dict get $new_flops $register]
  set output [odb::dbNet_create [ord::get_db_block] rne_[regsub -all {\W+} [string trimright $register \]] _]_n]
  new_cell [db_name $name] SDFHx1 [list QN $output]
  return $output
}

proc flop_data {register net} {
  global new_flops
  [[[ord::get_db_block] findInst [db_name [dict get $new_flops $register]]] findITerm D] connect $net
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
proc insert_before {iterm name master pins input} {
  set old [$iterm getNet]
  $iterm disconnect
  set net [gate $name $master [dict merge $pins [list $input $old]]]
  $iterm connect $net
}

remove_fillers

# each net's guides, as the route stage left them
set base_guides [dict create]
foreach net [$block getNets] {
  dict set base_guides [$net getName] [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]
  }]
}

# ROUND, loaded from bc_data[0] by a configuration command to word 0 while the tile is
# idle. state[0] is the idle state of the one-hot state register.
set config [gate rne_config_command NOR3x1 [list A [inverted u_control/command_valid] \
  B [inverted "u_control/state\[0\]"] C [inverted "u_control/command_code\[1\]"]]]
set word_zero [gate rne_config_word_zero AND5x1 [list A [inverted "u_control/command_address\[0\]"] \
  B [inverted "u_control/command_address\[1\]"] C [inverted "u_control/command_address\[2\]"] \
  D [inverted "u_control/command_address\[3\]"] E [inverted "u_control/command_code\[0\]"]]]
set round_write_n [gate rne_round_write_n NAND2x1 [list A $config B $word_zero]]
set round_write [gate rne_round_write INVx1 [list A $round_write_n]]
set round_n [new_flop u_control/round]
set round_next_n [gate rne_round_next_n AO22x1 [list A1 $round_write A2 [inverted "u_control/bank_write_data\[0\]"] \
  B1 $round_write_n B2 $round_n]]
flop_data u_control/round [gate rne_round_next NOR2x1 [list A $reset B $round_next_n]]

# First issue of each target, one to three cycles on. The swap gets an inverter of its
# own, since the fetch's is at its slew limit.
set swap_n [gate rne_target_swap_n INVx1 [list A [$block findNet target_swap]]]
set history_n {}
set data [gate rne_swap_history_next_1 NOR2x1 [list A $reset B $swap_n]]
foreach bit {1 2 3} {
  set register "swap_history\[$bit\]"
  lappend history_n [new_flop $register]
  flop_data $register $data
  if {$bit < 3} {
    set data [gate rne_swap_history_next_[expr {$bit + 1}] NOR2x1 [list A $reset B [lindex $history_n end]]]
  }
}
lassign $history_n history_1_n history_2_n history_3_n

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
set init_read [gate rne_init_read NOR3x1 [list A [inverted u_control/running] B $round_n C $history_2_n]]
set init_blocked [gate rne_init_blocked NAND2x1 [list A $init_read B [inverted u_control/load_read]]]
set init_select [gate rne_init_select NOR2x1 [list A $init_blocked B [[$bank findITerm we_in] getNet]]]
set init_select_n [gate rne_init_select_n INVx1 [list A $init_select]]
set target_n [lmap bit {0 1 2 3 4 5} {inverted "u_mac_control/target\[$bit\]"}]
set init_address {}
foreach bit {0 1 2 3} {
  lappend init_address [true_value [lindex $target_n $bit] rne_target_$bit]
}
lappend init_address [lindex $target_n 4]
lappend init_address [gate rne_init_address_5 XOR2x1 [list A [lindex $target_n 4] B [lindex $target_n 5]]]
lappend init_address [gate rne_init_address_6 NOR2x1 [list A [lindex $target_n 4] B [lindex $target_n 5]]]
foreach bit {0 1 2 3 4 5 6} {
  insert_before [$bank findITerm "addr_in\[$bit\]"] rne_bank_address_$bit AO22x1 \
    [list A1 $init_select A2 [lindex $init_address $bit] B1 $init_select_n] B2
}
insert_before [$bank findITerm "addr_in\[7\]"] rne_bank_address_7 OR2x2 [list A $init_select] B
insert_before [$bank findITerm ce_in] rne_bank_enable OR2x2 [list A $init_select] B

# the next target's prefetch waits out the cycle after the swap, which leaves the bank
# free for the init_j read
set active [register "u_fetch/read_valid_1"]
insert_before [$active findITerm D] rne_fetch_start OA21x2 \
  [list A1 [true_value [[$active findITerm QN] getNet] rne_fetch_active] A2 $history_1_n] B

# Start register, loaded three cycles after each first issue with init_j, or with zero
# while ROUND is clear. Its true value, from an inverter on each QN, replaces the tie
# cells on lane 0's start value. A flop that stored the inverted value would save the
# inverters, but equivalence is proved register by register, and 85 registers' next
# states then differed from the synthesized ones. The two terms that all 28 bits share
# are buffered (442 ps of slew unbuffered).
set load_init [gate rne_start_load_init BUFx4f [list A [gate rne_start_load_init_n NOR2x1 \
  [list A $history_3_n B $round_n]]]]
set hold_value [gate rne_start_hold BUFx4f [list A $history_3_n]]
set removed_ties {}
set anchors [dict create]
foreach bit [lsort -integer [dict keys $start_pins]] {
  set register "start_value_0\[$bit\]"
  set read_data [[$bank findITerm "rd_out\[$bit\]"] getNet]
  set value [gate rne_start_value_$bit INVx1 [list A [new_flop $register]]]
  flop_data $register [gate rne_start_next_$bit AO22x1 [list A1 $load_init A2 $read_data B1 $hold_value B2 $value]]

  # the bit's flop, inverter and AO22 go among lane 0's weight registers, which read the
  # same bank word, so the read data gain only a short branch
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$read_data getITerms] {
    if {[string match u_lane_0/* [[$iterm getInst] getName]]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    error "eco: lane 0 does not read bank bit $bit"
  }
  foreach inst [lrange $new_cells end-2 end] {
    dict set anchors $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  foreach pin [dict get $start_pins $bit] {
    lassign $pin cell name
    set iterm [[$block findInst [db_name $cell]] findITerm $name]
    set tie_net [$iterm getNet]
    set tie [[$tie_net getFirstOutput] getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "eco: $cell/$name is not tied low"
    }
    $iterm disconnect
    $iterm connect $value
    lappend removed_ties [$tie getName]
    remove_idle_tie $tie_net
  }
}
puts "eco: [llength $new_cells] cells added, [llength $removed_ties] tie cells removed"

# Every other new cell starts at the mean of the pins on its nets, the new cells among
# them moved in turn until they settle. Nets with more than 12 pins of the base (reset,
# bank read data) would pull every cell to one place, so they are left out.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
set core [$block getCoreArea]
set spots $anchors
foreach inst $new_cells {
  if {![dict exists $spots $inst]} {
    dict set spots $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $anchors $inst]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set base_pins 0
      foreach other [$net getITerms] {
        if {![dict exists $spots [$other getInst]]} {
          incr base_pins
        }
      }
      if {$base_pins > 12} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $spots $cell]} {
          lassign [dict get $spots $cell] x y
        } else {
          lassign [pin_xy $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set spots $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {inst spot} $spots {
  lassign $spot x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# Every start cell is locked while the new cells are legalized, and any that the
# placer moves all the same is counted.
proc legalize {} {
  global block base_insts
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize

# Each new flop takes the clock leaf and the scan enable of the nearest flop on the gated
# clock, one new flop to a leaf, so that no leaf grows past the largest of the base.
proc distance {a b} {
  lassign [$a getLocation] a_x a_y
  lassign [$b getLocation] b_x b_y
  return [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
}
set gated_nets [tree_nets [$block findNet gated_clk]]
set neighbours {}
foreach inst [scan_flops] {
  if {[dict exists $base_insts [$inst getName]] && [[$inst findITerm CLK] getNet] in $gated_nets} {
    lappend neighbours $inst
  }
}
set flops {}
foreach inst [scan_flops] {
  if {![dict exists $base_insts [$inst getName]]} {
    lappend flops $inst
  }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
set leaves {}
foreach inst $flops {
  set ranked [lsort -integer -index 0 [lmap other $neighbours {list [distance $inst $other] $other}]]
  foreach entry $ranked {
    set neighbour [lindex $entry 1]
    set leaf [[$neighbour findITerm CLK] getNet]
    if {$leaf ni $leaves} break
  }
  lappend leaves $leaf
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
}

# The new flops are shared out evenly between the chains, each after the flop of its
# chain that lies nearest, taking the closest pairs first, so the chains stay within one
# flop of each other. A chain's last flop is passed over, which keeps its port as it is.
# A flop whose output drives more than three loads or has less than 200 ps of setup slack
# without wires is passed over too, since the new scan input adds its wire to that net
# (on the first 1.1 base, value_1[46] of the reducer lost 22 ps of the tile's setup so).
set quota [expr {([llength $flops] + [llength $base_chains] - 1) / [llength $base_chains]}]
set spare [dict create]
foreach members $base_chains {
  foreach inst [lrange $members 0 end-1] {
    set output [$inst findITerm QN]
    set slack [get_property [get_pins [$output getName]] slack_max]
    if {[llength [[$output getNet] getITerms]] <= 4 && [string is double -strict $slack] && $slack > 200} {
      dict set spare $inst 1
    }
  }
}
puts "eco: [dict size $spare] flops with spare output slack and load"
set pairs {}
foreach inst $flops {
  set chain 0
  foreach members $base_chains {
    set candidates {}
    foreach other [lrange $members 0 end-1] {
      if {[dict exists $spare $other]} {
        lappend candidates $other
      }
    }
    set ranked [lsort -integer -index 0 [lmap other $candidates {list [distance $inst $other] $other}]]
    lappend pairs [list {*}[lindex $ranked 0] $inst $chain]
    incr chain
  }
}
set taken [dict create]
set placed_in [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair length previous inst chain
  if {[dict exists $placed_in $inst] || [dict exists $taken $chain] && [dict get $taken $chain] >= $quota} continue
  dict incr taken $chain
  dict set placed_in $inst $chain
  set scan_input [[chain_step [[$previous findITerm QN] getNet]] findITerm SI]
  [$inst findITerm SI] connect [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  puts "eco: [$inst getName] on [[[$inst findITerm CLK] getNet] getName], chain $chain after [$previous getName]"
}
global_connect
set base_lengths [lmap members $base_chains {llength $members}]
set eco_lengths [lmap members [chains] {llength $members}]
puts "eco: scan chains of $base_lengths flops now have $eco_lengths"
if {[tcl::mathfunc::max {*}$eco_lengths] - [tcl::mathfunc::min {*}$eco_lengths] > 1} {
  error "eco: scan chains out of balance"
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

# The whole tile is routed globally afresh for the timing of the change and its repair, as
# in the route stage, with the wires of the base put aside until the detailed route.
set base_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set base_wires [$net getName] [wire_ops $net]
  odb::dbWire_destroy [$net getWire]
}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -congestion_iterations 100 -congestion_report_file $build/reports/6_eco_congestion.rpt

# Worst slack of the paths through the new cells. The timer takes the escaped brackets
# of a register name as a pattern, so each bracket is matched by a wildcard.
proc eco_slack {delay} {
  global new_cells
  set outputs {}
  set scan_inputs {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set pin [get_pins [string map {\\[ ? \\] ?} [$iterm getName]]]
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs {*}$pin
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs {*}$pin
      }
    }
  }
  # a search frees the paths of the one before, so each is read at once
  set slack 1e30
  foreach {option pins} [list -through $outputs -to $scan_inputs] {
    set paths [find_timing_paths $option $pins -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
      set slack [expr {min($slack, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $slack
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
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::teeStringEnd]
  set count 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin] && [dict exists $pins $pin]} {
      incr count
    }
  }
  return $count
}

# timing of the change on global-route parasitics
estimate_parasitics -global_routing
set setup_slack [eco_slack max]
set hold_slack [eco_slack min]
set electrical [eco_electrical]
puts [format "eco: paths through the new cells, setup %.1f ps, hold %.1f ps, %d pins over their slew or capacitance limit" \
  $setup_slack $hold_slack $electrical]

# cells added and start cells moved or resized, against the base
proc eco_counts {} {
  global block base_insts
  set added {}
  set moved {}
  set resized {}
  foreach inst [$block getInsts] {
    if {![counted $inst]} continue
    set name [$inst getName]
    if {![dict exists $base_insts $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $base_insts $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
    }
  }
  return [list $added $moved $resized]
}

# A repair, if the new paths need one, buffers only the nets of the change and resizes
# within a cell's footprint, since the base met timing at sign-off and its cells stay
# where they are. Hold is repaired to a margin: the top's flat timing reads hold inside
# a tile a few ps worse than the tile alone, and the first ECO, repaired only below
# zero, left the new scan paths 4.7 ps at sign-off.
set eco_hold_margin 12
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin || $electrical > 0} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && ![changed_net $net]} {
      lappend held $net
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  global_route -start_incremental
  if {$electrical > 0} {
    repair_design -match_cell_footprint
  }
  if {$setup_slack < 0} {
    repair_timing -setup -match_cell_footprint -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  if {$hold_slack < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  legalize
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "eco: after repair, setup %.1f ps, hold %.1f ps, %d pins over their slew or capacitance limit" \
    [eco_slack max] [eco_slack min] [eco_electrical]]
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# The change may add, remove, resize or move at most 200 cells, and stops short of it.
set eco_budget 200
set eco_stop 190
lassign [eco_counts] added moved resized
set changed [expr {[llength $added] + [llength $removed_ties] + [llength $resized] + [llength $moved]}]
puts "eco: [llength $added] cells added, [llength $removed_ties] removed, [llength $resized] resized,\
  [llength $moved] moved, $changed of $eco_budget"
if {$changed > $eco_stop} {
  error "eco: $changed cells changed, too close to the $eco_budget allowed"
}

# nets that the change touched: new, connected again, or on a cell that was resized or
# moved by a repair
proc changed_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[changed_net $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# Only the nets that the change touched are routed again. Every other net gets its wires
# back and every net of the base its guides, and the touched nets of the base follow the
# guides of their old route, which the detailed router extends to their new pins. Fresh
# guides sent the bank's 28 read data nets through full gcells, where the router left
# hundreds of markers (r13).
set touched [dict create]
foreach net [changed_nets] {
  dict set touched $net 1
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

# signal nets with a wire on M1 to M3 within a micron of a new cell, in bins of a micron
proc nets_beside {cells} {
  global block decoder
  set bin 1000
  set near [dict create]
  foreach name $cells {
    set box [[$block findInst $name] getBBox]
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
# and the others' unless they pass within a micron of a new cell, where they may have to
# make room. The router never rips up a fixed wire, reports no marker between two fixed
# shapes and writes back only the other nets. A routed tile read back shows it some 500
# markers between its own wires (496 on the base of release 1.0, most of them end-of-line
# keep-outs on M2 and M3), which it would otherwise rip up across the whole tile.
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
foreach net [nets_beside $added] {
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
puts "eco: [llength $fixed] wires fixed for the router, $beside kept movable beside the new cells,\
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

# fill and supply connections as the route stage leaves them
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect

# database, DEF and netlist go out before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v

set report [open $build/reports/6_eco.txt w]
foreach {kind names} [list added $added moved $moved resized $resized removed $removed_ties] {
  puts $report "$kind [llength $names]: [lsort -dictionary $names]"
}
puts $report "scan chains: $eco_lengths flops, $base_lengths before"
puts $report [format "paths through the new cells at global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
close $report

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
report_timing_stage 6_final
puts [format "eco: paths through the new cells, setup %.1f ps, hold %.1f ps" [eco_slack max] [eco_slack min]]
