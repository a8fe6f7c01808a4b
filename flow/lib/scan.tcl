proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# SDFH has only QN, like DFFHQN, so the swap keeps the function and the chains invert.
# Flops with an asynchronous reset (the synchronizers) have no scan twin and stay out.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan: $count flops replaced"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_x {inst} {
  return [microns [lindex [$inst getLocation] 0]]
}

proc inst_y {inst} {
  return [microns [lindex [$inst getLocation] 1]]
}

# order flops in a serpentine, north to south in bands of the given height
proc snake_order {flops band} {
  set keyed {}
  set top 1e9
  foreach inst $flops {
    set top [expr {min($top, -[inst_y $inst])}]
  }
  foreach inst $flops {
    set row [expr {int((-[inst_y $inst] - $top) / $band)}]
    set x [inst_x $inst]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  # lsort is stable, so the row sort keeps the x order within each row
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc sort_by_x {flops} {
  set keyed [lmap inst $flops {list [inst_x $inst] $inst}]
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

proc split_balanced {flops count} {
  set groups {}
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend groups [lrange $flops $first $last]
  }
  return $groups
}

# the net that carries a port's signal into the block, past its port buffer
proc port_input_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# the pin or port that drives an output port, ahead of its port buffer
proc rewire_output {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set old_net [$load getNet]
    $load disconnect
    $load connect $net
  } else {
    set old_net $port_net
    $bterm disconnect
    $bterm connect $net
  }
  remove_idle_tie $old_net
}

# a tie cell left without loads by the rewiring
proc remove_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# scan_in, then each flop's SI from the one before, then scan_out
proc stitch_chain {flops input output} {
  set net [port_input_net $input]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
  }
  rewire_output $output $net
  puts "scan: $input -> [llength $flops] flops -> $output"
}

# the flop whose SI a chain net reaches, through buffers, or the scan_out port it ends at
proc chain_next {net} {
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
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: a chain forks or ends at [$net getName]"
  }
  return [lindex $found 0]
}

proc chain_flops {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next [chain_next $net]
    if {[string match scan_out* $next]} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {$next ne "scan_out\[$chain\]"} {
    error "scan: chain $chain leaves at $next"
  }
  return $flops
}

# buffers and inverters that drove only the named nets, left without loads by a rewiring
proc remove_idle_buffers {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names]} {
    set net [$block findNet [lindex $names end]]
    set names [lrange $names 0 end-1]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]]} continue
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend names [$input getName]
    }
  }
  return $removed
}

# Each chain keeps its flops and ports but visits the flops of one clock leaf together,
# in the order of their mean place in the chain, since a hop between leaves carries their
# skew into its hold. Without a list, every chain of the block is ordered.
proc order_chains_by_leaf {{chains {}}} {
  set block [ord::get_db_block]
  if {![llength $chains]} {
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
      lappend chains $chain
    }
  }
  set hops_before 0
  set hops_after 0
  set scan_nets {}
  foreach chain $chains {
    set flops [chain_flops $chain]
    set groups [dict create]
    set places [dict create]
    set previous ""
    set index 0
    foreach inst $flops {
      lappend scan_nets [[[$inst findITerm SI] getNet] getName]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr hops_before
      }
      set previous $leaf
      dict lappend groups $leaf $inst
      dict lappend places $leaf [incr index]
    }
    set keyed {}
    dict for {leaf indices} $places {
      lappend keyed [list [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}] $leaf]
    }
    set ordered {}
    foreach entry [lsort -real -index 0 $keyed] {
      lappend ordered {*}[dict get $groups [lindex $entry 1]]
    }
    incr hops_after [expr {[dict size $groups] - 1}]
    stitch_chain $ordered "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  puts "scan: $hops_before hops between clock leaves before, $hops_after after,\
    [remove_idle_buffers [lsort -unique $scan_nets]] idle buffers removed"
}
