# spare cell kinds, LVT like the revision's cells
set spare_kit {
  flop SDFHx1
  nand2 NAND2x1
  nor2 NOR2x1
  and2 AND2x2
  or2 OR2x2
  ao21 AO21x1
  ao22 AO22x1
  oa21 OA21x2
  oa22 OA22x2
  xor2 XOR2x1
  inv INVx1
  inv4 INVx4
  buf BUFx2
  buf4 BUFx4
  hold HB1xp67
}
set spare_vt L
set spare_tie TIELOx1

# one island of each kind but the flop, for the regular grid
set spare_grid_kinds {nand2 nor2 and2 or2 ao21 ao22 oa21 oa22 xor2 inv inv4 buf buf4 hold}

proc spare_master {kind} {
  return [[ord::get_db] findMaster [dict get $::spare_kit $kind]_ASAP7_75t_$::spare_vt]
}

# Free row space, by row: each row's extent less every placed cell and every blockage,
# soft ones included, since those mark the SRAM pin channels.
proc spare_free_space {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    spare_take taken $rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_take taken $rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return [list $rows $taken]
}

proc spare_take {taken_name rows x0 y0 x1 y1} {
  upvar 1 $taken_name taken
  set row_ys [lsort -integer [dict keys $rows]]
  set height [expr {[lindex [dict get $rows [lindex $row_ys 0]] 0 3] - [lindex $row_ys 0]}]
  set first [expr {max(0, [lsearch -sorted -integer -bisect $row_ys [expr {$y0 - $height}]])}]
  foreach y [lrange $row_ys $first end] {
    if {$y >= $y1} break
    if {$y + $height > $y0} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}

# the first free place for a cell of the given width in the row at y, from x up to limit
proc spare_fit {space y x width limit} {
  lassign $space rows taken
  if {![dict exists $rows $y]} {
    return ""
  }
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  foreach segment [dict get $rows $y] {
    lassign $segment row_x0 row_x1 orient
    set left [expr {max($x, $row_x0)}]
    set left [expr {$row_x0 + (($left - $row_x0 + $site - 1) / $site) * $site}]
    while {$left + $width <= min($row_x1, $limit)} {
      set blocked ""
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
            set blocked [lindex $span 1]
            break
          }
        }
      }
      if {$blocked eq ""} {
        return [list $left $orient]
      }
      set left [expr {$row_x0 + (($blocked - $row_x0 + $site - 1) / $site) * $site}]
    }
  }
  return ""
}

# An island of spare cells, fixed in rows from its south-west corner within the given
# width: a tie cell, then the flops on the clock nets given, then the gates. Every gate
# input and every flop's D is on the island's tie cell, each gate output is left open,
# and each flop takes the scan enable and joins the chains when they are stitched.
proc spare_island {space_name name x y width flop_clocks kinds} {
  upvar 1 $space_name space
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set cells [list [list tie [[ord::get_db] findMaster ${::spare_tie}_ASAP7_75t_$::spare_vt] ""]]
  set index 0
  foreach clock $flop_clocks {
    lappend cells [list flop_$index [spare_master flop] $clock]
    incr index
  }
  foreach kind $kinds {
    lappend cells [list ${kind}_[incr count($kind)] [spare_master $kind] ""]
  }

  set x0 [ord::microns_to_dbu $x]
  set limit [ord::microns_to_dbu [expr {$x + $width}]]
  set row_ys [lsort -integer [dict keys [lindex $space 0]]]
  set row [lsearch -sorted -integer -bisect $row_ys [ord::microns_to_dbu $y]]
  set row [expr {max($row, 0)}]
  set low ""
  foreach cell $cells {
    lassign $cell suffix master clock
    set width_dbu [$master getWidth]
    set spot ""
    for {set tries 0} {$tries < 40 && $spot eq ""} {incr tries} {
      set row_y [lindex $row_ys $row]
      if {$row_y eq ""} break
      set spot [spare_fit $space $row_y $x0 $width_dbu $limit]
      if {$spot eq ""} {
        incr row
      }
    }
    if {$spot eq ""} {
      error "spare island $name does not fit at $x $y"
    }
    lassign $spot left orient
    set inst [odb::dbInst_create $block $master spare_${name}_$suffix]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set rows [lindex $space 0]
    set taken [lindex $space 1]
    spare_take taken $rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set space [list $rows $taken]

    if {$suffix eq "tie"} {
      set low [odb::dbNet_create $block spare_${name}_low]
      [$inst findITerm L] connect $low
    } elseif {[string match flop* $suffix]} {
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] connect $scan_enable
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
  }
  return [llength $cells]
}

proc spare_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Gates and ties become dont_touch once their supply pins are on the grid, since
# global_connect passes over a dont_touch cell without a word, so that neither repair nor
# the tie repair changes them. Flops stay free, since the clock tree builder stops on a
# dont_touch sink.
proc hold_spares {} {
  set held 0
  foreach inst [spare_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "spares: $held gates and ties held"
}
