# Sinks that the tree builder must not balance with the registers (SRAM and tile clock
# pins) are hung on the built tree afterwards. Each gets a clock buffer of its own at a
# given place, fed from the tree net whose arrival brings the pin closest to its target.

# the nets of a built tree, from its root through the builder's buffers
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getFirstOutput] ne "NULL"} {
      lappend nets $net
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
  return $nets
}

# late arrival at the slow corner, the mean over the clock pins of every register of a clock
proc register_mean_arrival {clock} {
  set macros {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  set arrivals {}
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc pin_distance {iterm net} {
  lassign [$iterm getAvgXY] found x y
  lassign [[$net getFirstOutput] getAvgXY] found net_x net_y
  return [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
}

proc driver_arrival {net} {
  return [get_property [get_pins [[$net getFirstOutput] getName]] arrival_max_rise]
}

# sinks: a list of {iterm x y target}, with the buffer's place in microns and the
# pin's target arrival in ps
proc hang_on_tree {root sinks buffer_master} {
  set block [ord::get_db_block]
  set nets [tree_nets $root]

  set taps [dict create]
  set targets [dict create]
  foreach sink $sinks {
    lassign $sink iterm x y target
    set name [string map {/ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    dict set taps $iterm [$buffer findITerm A]
    dict set targets $iterm $target
  }
  global_connect

  # The buffer and its input wire delay the net by an amount that grows with the
  # distance from its driver. A line fitted to every try so far predicts it, and the
  # best tried net of each sink is kept.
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
    foreach net $nets {
      dict set arrival_of $net [driver_arrival $net]
    }
    dict for {iterm tap} $taps {
      if {[$tap getNet] ne "NULL"} {
        $tap disconnect
      }
      set best ""
      set best_cost 1e30
      foreach net $nets {
        if {[dict exists $measured $iterm $net]} {
          set predicted [dict get $measured $iterm $net]
        } else {
          set predicted [expr {[dict get $arrival_of $net] + $offset + $slope * [pin_distance $tap $net]}]
        }
        set cost [expr {abs($predicted - [dict get $targets $iterm])}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      $tap connect $best
    }
    estimate_parasitics -placement
    dict for {iterm tap} $taps {
      set net [$tap getNet]
      set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      dict set measured $iterm $net $arrival
      lappend tries [list [pin_distance $tap $net] [expr {$arrival - [driver_arrival $net]}]]
    }
  }

  dict for {iterm tap} $taps {
    $tap disconnect
    set target [dict get $targets $iterm]
    set best ""
    set best_cost 1e30
    dict for {net arrival} [dict get $measured $iterm] {
      if {abs($arrival - $target) < $best_cost} {
        set best $net
        set best_cost [expr {abs($arrival - $target)}]
      }
    }
    $tap connect $best
  }
  estimate_parasitics -placement
  dict for {iterm tap} $taps {
    puts [format "clock: %s from %s at %.1f ps, target %.1f ps" [$iterm getName] [[$tap getNet] getName] \
      [get_property [get_pins [$iterm getName]] arrival_max_rise] [dict get $targets $iterm]]
  }
}

# a chain of buffers ahead of the given pins, which all share one net, stacked at one place
proc delay_pins {iterms count buffer_master x y name} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_$stage]
    set output [odb::dbNet_create $block ${name}_${stage}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [ord::microns_to_dbu [expr {$x + 0.5 * $stage}]] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  global_connect
}
