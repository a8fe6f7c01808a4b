source [file join [file dirname [info script]] kit.tcl]

set design $::env(DESIGN)
set build_level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set build [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$repo/build/$build_level"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/3_place.odb"}]
source $repo/flow/$design/setup.tcl
if {$build_level ne $design} {
  source $repo/flow/$build_level/setup.tcl
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# the edge that a port lies on
proc port_edge {name} {
  set bterm [$::block findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [$::block getDieArea]
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  return inside
}

proc port_x {name} {
  set bterm [$::block findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc check_port_sides {patterns edge} {
  set wrong {}
  set count 0
  foreach pattern $patterns {
    foreach name [ports_matching $pattern] {
      incr count
      if {[port_edge $name] ne $edge} {
        lappend wrong $name
      }
    }
  }
  check {$count > 0 && [llength $wrong] == 0} "$count ports [join $patterns {, }] on the $edge edge [lrange $wrong 0 4]"
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc core_area {} {
  set core [$::block getCoreArea]
  return [expr {[um [$core dx]] * [um [$core dy]]}]
}

# routing and supply metal up to the level's top layer
proc check_layers {top} {
  set limit [layer_number $top]
  set high {}
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend high [$net getName]
        }
      }
    }
  }
  check {[llength [lsort -unique $high]] == 0} "supply metal no higher than $top [lsort -unique $high]"
  set pins_high {}
  set supply_layers {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $limit} {
          lappend pins_high [$bterm getName]
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  check {[llength $pins_high] == 0} "pins no higher than $top [lrange $pins_high 0 4]"
  check {[lsort -unique $supply_layers] eq $top} "supply pins on $top ([lsort -unique $supply_layers])"
  check {$::top_routing_layer eq $top} "flow routes up to $::top_routing_layer"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# follow each chain from its scan input through SI and QN to its scan output
proc trace_chain {input output} {
  set net [[$::block findBTerm $input] getNet]
  set length 0
  set latches 0
  set visited {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        incr length
        set next [[$inst findITerm QN] getNet]
      } elseif {([string match BUF* $master] || [string match DLL* $master] || [string match HB* $master]) && $pin in {A D}} {
        # repair can leave a buffer with nothing on its output beside the chain
        set out [[output_iterm $inst] getNet]
        if {$out eq "NULL" || [llength [$out getITerms]] + [llength [$out getBTerms]] < 2} continue
        if {[string match DLL* $master]} {
          incr latches
        }
        set next $out
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        set next [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
        lappend visited [$inst getName]
      }
      if {$next ne ""} break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $output} {
        return [list $length $latches $visited]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return [list -1 $latches $visited]
    }
    set net $next
  }
}

proc sram_pin_side {inst} {
  set box [$inst getBBox]
  set pin_x [[[$inst findITerm clk] getBBox] xMin]
  return [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? "west" : "east"}]
}

# Spare cells: none in a macro's halo or in the channel in front of an SRAM's pin edge,
# every gate input and flop D on a spare tie, no gate output loaded, every flop on the
# scan enable (its place in a chain is checked with the chains).
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc check_spares {halo_x halo_y {keepout 0} {channel 0}} {
  set dbu [$::block getDbUnitsPerMicron]
  set keep_areas {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_areas [list "halo of [$inst getName]" [expr {[$box xMin] - int($halo_x * $dbu)}] [expr {[$box yMin] - int($halo_y * $dbu)}] \
      [expr {[$box xMax] + int($halo_x * $dbu)}] [expr {[$box yMax] + int($halo_y * $dbu)}]]
    if {$channel > 0 && [string match fakeram* [[$inst getMaster] getName]]} {
      set depth [expr {int(($keepout + $channel) * $dbu)}]
      if {[sram_pin_side $inst] eq "west"} {
        lappend keep_areas [list "channel of [$inst getName]" [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
      } else {
        lappend keep_areas [list "channel of [$inst getName]" [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
      }
    }
  }
  set spares 0
  set inside {}
  set loose {}
  # the scan enable port's net and the nets of its buffer tree
  set scan_enable {}
  set pending [list [[$::block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend scan_enable $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[output_iterm [$iterm getInst]] getNet]
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spares
    set box [$inst getBBox]
    foreach area $keep_areas {
      if {[overlaps $box {*}[lrange $area 1 4]]} {
        lappend inside "[$inst getName] in the [lindex $area 0]"
      }
    }
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[string match SDFH* $master]} {
        if {$pin eq "SE" && $net ni $scan_enable} {
          lappend loose "[$inst getName]/SE"
        }
        if {$pin eq "D" && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
          lappend loose "[$inst getName]/D"
        }
        if {$pin in {SI CLK} && $net eq "NULL"} {
          lappend loose "[$inst getName]/$pin"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
          lappend loose "[$inst getName]/$pin"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loose "[$inst getName]/$pin"
      }
    }
  }
  check {$spares > 0} "$spares spare cells"
  check {[llength $inside] == 0} "no spare cell in a macro halo or SRAM pin channel [lrange $inside 0 4]"
  check {[llength $loose] == 0} "spare inputs tied, outputs open, flops on the scan enable [lrange $loose 0 4]"
}

if {$design eq "bcu_tile"} {
  set core [$block getCoreArea]

  # utilization over the core less macros
  set utilization [expr {[standard_cell_area] / ([core_area] - [macro_area])}]
  check {abs($utilization - 0.52) <= 0.05} [format "utilization %.1f%% within 5 points of 52%%" [expr {100 * $utilization}]]

  # SRAMs: buffers at the edges facing in, banks back to back in the centre facing out
  set expected {buffer0a {west east} buffer0b {west east} buffer1a {east west} buffer1b {east west} bank0 {centre west} bank1 {centre east}}
  dict for {role pattern} $sram_patterns {
    set found {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        lappend found $inst
      }
    }
    check {[llength $found] == 1} "one SRAM for $role"
    if {[llength $found] != 1} continue
    set inst [lindex $found 0]
    lassign [dict get $expected $role] column side
    set box [$inst getBBox]
    switch $column {
      west {set placed [expr {[$box xMin] == [$core xMin]}]}
      east {set placed [expr {[$box xMax] == [$core xMax]}]}
      centre {set placed [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2) <= [$box getDX]}]}
    }
    check {$placed} "$role [$inst getName] in the $column column"
    check {[sram_pin_side $inst] eq $side} "$role pins face $side ([$inst getOrient])"
  }

  # nothing placed in the channel in front of a pin edge
  set crowded 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set keepout [expr {int($pin_keepout * [$block getDbUnitsPerMicron]) - 1}]
    if {[sram_pin_side $inst] eq "west"} {
      set x0 [expr {[$box xMin] - $keepout}]
      set x1 [$box xMin]
    } else {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $keepout}]
    }
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock]} continue
      set cell [$other getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
        incr crowded
      }
    }
  }
  check {$crowded == 0} "no cell within $pin_keepout um of an SRAM pin edge ($crowded)"

  check_spares $pin_keepout $macro_halo_y $pin_keepout $pin_channel

  # pins
  check_port_sides {bc_* in_* scan_in* scan_en clk} north
  check_port_sides {out_* st_* scan_out*} south
  set die [$block getDieArea]
  check {abs([port_x clk] - [um [$die xMax]] / 2) <= 1.0} "clk at the middle of the north edge"
  check_layers M6

  # eight balanced chains through every scan flop
  set flops 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {incr flops}
    if {[string match DFFHQN* $master]} {incr plain}
  }
  check {$plain == 0} "no plain flop left outside the chains ($plain)"
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend lengths [lindex [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"] 0]
  }
  check {[tcl::mathop::+ {*}$lengths] == $flops && [tcl::mathfunc::min {*}$lengths] >= [tcl::mathfunc::max {*}$lengths] - 1} "chains $lengths cover the $flops scan flops, balanced"
}

if {$design eq "bcu_top"} {
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check {$aspect >= 5.5 && $aspect <= 6.5} [format "outline %.1f x %.1f um, aspect %.2f:1 within 5.5 to 6.5" [um [$die dx]] [um [$die dy]] $aspect]

  # tiles west to east in one row, upright, channels of at most 12 um
  set boxes {}
  for {set tile 0} {$tile < 8} {incr tile} {
    set inst [$block findInst u_tile$tile]
    check {$inst ne "NULL" && [$inst getOrient] eq "R0"} "u_tile$tile placed upright"
    lappend boxes [$inst getBBox]
  }
  set channels {}
  for {set tile 0} {$tile < 7} {incr tile} {
    lappend channels [format %.3f [um [expr {[[lindex $boxes [expr {$tile + 1}]] xMin] - [[lindex $boxes $tile] xMax]}]]]
  }
  check {[tcl::mathfunc::min {*}$channels] > 0 && [tcl::mathfunc::max {*}$channels] <= 12.0} "channels $channels um between tiles"
  check {[llength [lsort -unique [lmap box $boxes {$box yMin}]]] == 1} "tiles in one row"

  # each tile's bus slices on the edges in front of it, the rest at the middle or the west
  set misplaced 0
  for {set tile 0} {$tile < 8} {incr tile} {
    set box [lindex $boxes $tile]
    for {set bit [expr {32 * $tile}]} {$bit < 32 * $tile + 32} {incr bit} {
      foreach {bus edge} {sp_data north ntt_data south} {
        set x [ord::microns_to_dbu [port_x "$bus\[$bit\]"]]
        if {[port_edge "$bus\[$bit\]"] ne $edge || $x < [$box xMin] || $x > [$box xMax]} {
          incr misplaced
        }
      }
    }
  }
  check {$misplaced == 0} "sp_data and ntt_data bits 32t+31:32t over and under tile t ($misplaced misplaced)"
  check_port_sides {sp_valid sp_ready clk} north
  check_port_sides {ntt_valid ntt_ready} south
  check_port_sides {reg_* rst_n scan_en scan_in* {scan_out\[[89]\]}} west
  check_port_sides {{scan_out\[[0-7]\]}} east
  set middle [expr {([[lindex $boxes 3] xMax] + [[lindex $boxes 4] xMin]) / 2}]
  foreach name {clk sp_valid sp_ready ntt_valid ntt_ready} {
    check {abs([ord::microns_to_dbu [port_x $name]] - $middle) <= [ord::microns_to_dbu 3.0]} "$name in the middle channel"
  }
  check_layers M7
  check_spares $tile_halo_x $tile_halo_y

  # chains 0 to 7 through every tile with a lockup latch at each boundary, 8 and 9 through the top's flops
  set flops 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {incr flops}
    if {[string match DFFHQN* $master]} {incr plain}
  }
  check {$plain == 0} "no plain flop left outside the chains ($plain)"
  for {set chain 0} {$chain < 8} {incr chain} {
    lassign [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"] length latches tiles
    check {$length == 0 && $latches == 7 && $tiles eq [lmap tile {0 1 2 3 4 5 6 7} {string cat u_tile $tile}]} "chain $chain through $tiles with $latches lockup latches"
  }
  set top_flops 0
  foreach chain {8 9} {
    set length [lindex [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"] 0]
    check {$length > 0} "chain $chain through $length flops"
    incr top_flops $length
  }
  check {$top_flops == $flops} "chains 8 and 9 cover the $flops scan flops of the top"
}

puts "$failures failed"
exit [expr {$failures > 0}]
