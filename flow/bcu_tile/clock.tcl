set block [ord::get_db_block]
set sram_clock_lead 40
set sram_clock_buffer BUFx8_ASAP7_75t_L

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
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets

# Each SRAM clock pin is fed from the register tree net whose arrival puts the pin
# about 40 ps ahead of the registers' mean, which eases the macros' 50 ps hold on
# their inputs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [lmap pin [get_pins [all_registers -clock_pins]] {get_property $pin arrival_max_rise}]
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean_arrival - $sram_clock_lead}]

set tree_nets {}
set pending [list $sram_clock]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net getFirstOutput] ne "NULL"} {
    lappend tree_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}

proc pin_distance {iterm net} {
  lassign [$iterm getAvgXY] found x y
  lassign [[$net getFirstOutput] getAvgXY] found net_x net_y
  return [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
}

proc driver_arrival {net} {
  return [get_property [get_pins [[$net getFirstOutput] getName]] arrival_max_rise]
}

# a clock buffer of its own in front of each SRAM's pin edge keeps the pin's load off the tree
set taps [dict create]
foreach inst $srams {
  set name [string map {/ _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  set box [$inst getBBox]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set step [ord::microns_to_dbu [expr {$pin_keepout + 0.5}]]
  set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $step : [$box xMax] + $step}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set taps $inst [$buffer findITerm A]
}
global_connect

# The buffer and its input wire delay the net by an amount that grows with its
# distance from the driver. A line fitted to every try so far predicts it, and the
# best tried net of each SRAM is kept.
set tries {}
set measured [dict create]
for {set round 0} {$round < 4} {incr round} {
  set count [llength $tries]
  set offset 15.0
  set slope 0.5
  if {$count >= 2} {
    set sum_d 0.0
    set sum_y 0.0
    set sum_dd 0.0
    set sum_dy 0.0
    foreach try $tries {
      lassign $try distance delay
      set sum_d [expr {$sum_d + $distance}]
      set sum_y [expr {$sum_y + $delay}]
      set sum_dd [expr {$sum_dd + $distance * $distance}]
      set sum_dy [expr {$sum_dy + $distance * $delay}]
    }
    set divisor [expr {$count * $sum_dd - $sum_d * $sum_d}]
    if {abs($divisor) > 1e-6} {
      set slope [expr {max(0.0, ($count * $sum_dy - $sum_d * $sum_y) / $divisor)}]
      set offset [expr {($sum_y - $slope * $sum_d) / $count}]
    }
  }
  set arrival_of [dict create]
  foreach net $tree_nets {
    dict set arrival_of $net [driver_arrival $net]
  }
  foreach inst $srams {
    set pin [dict get $taps $inst]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    set best ""
    set best_cost 1e30
    foreach net $tree_nets {
      if {[dict exists $measured $inst $net]} {
        set predicted [dict get $measured $inst $net]
      } else {
        set predicted [expr {[dict get $arrival_of $net] + $offset + $slope * [pin_distance $pin $net]}]
      }
      set cost [expr {abs($predicted - $target)}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    $pin connect $best
  }
  estimate_parasitics -placement
  foreach inst $srams {
    set pin [dict get $taps $inst]
    set net [$pin getNet]
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    dict set measured $inst $net $arrival
    lappend tries [list [pin_distance $pin $net] [expr {$arrival - [driver_arrival $net]}]]
  }
}

foreach inst $srams {
  set pin [dict get $taps $inst]
  $pin disconnect
  set best ""
  set best_cost 1e30
  dict for {net arrival} [dict get $measured $inst] {
    if {abs($arrival - $target) < $best_cost} {
      set best $net
      set best_cost [expr {abs($arrival - $target)}]
    }
  }
  $pin connect $best
}
estimate_parasitics -placement
foreach inst $srams {
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  puts [format "clock: %s from %s at %.1f ps, %.1f ps ahead of the registers' mean" [$inst getName] \
    [[[dict get $taps $inst] getNet] getName] $arrival [expr {$mean_arrival - $arrival}]]
}
