proc extract {name} {
  global build corners platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $build/$name.spef
  }
}

# every signal net's pins, and every instance's master and place, before a repair
proc layout_state {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] {$iterm getId}]
    dict set nets [$net getName] [lsort -integer $pins]
  }
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getId] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $insts]
}

# A net is routed again when its pins changed or an instance on it changed its master or
# place; the wires of all other nets are kept, and the router's first passes leave them be.
# The incremental global route already removes the wires of the nets it routed again;
# this catches any other change. It returns the number of nets left to route.
proc clear_changed_wires {before} {
  lassign $before nets insts
  set block [ord::get_db_block]
  set cleared 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets $name]}]
    if {!$changed} {
      set pins [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
      set changed [expr {$pins ne [dict get $nets $name]}]
    }
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set id [$inst getId]
        if {![dict exists $insts $id] || [dict get $insts $id] ne
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    } else {
      incr kept
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "eco: wires of $cleared more nets cleared, $kept kept, $unrouted nets to route"
  return $unrouted
}

# Extraction drops the router's patch wires from the database that it reads, and the
# router then stops on the broken nets, so each pass extracts a copy in a session of its own.
proc extract_copy {name database} {
  global build corners repo
  file mkdir $build/logs
  exec env DB=$database SPEF=$build/$name.spef openroad -no_init -exit $repo/flow/lib/extract.tcl >& $build/logs/$name.log
  foreach corner $corners {
    read_spef -corner $corner $build/$name.spef
  }
}
