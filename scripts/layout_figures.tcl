read_db $::env(DATABASE)
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts "outline die [um [$die dx]] [um [$die dy]] core [um [$core dx]] [um [$core dy]]"

# logic cells without macros, taps, fill and decaps, whose area counts with the taps
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    if {[$master getName] eq "bcu_tile"} {
      set box [$inst getBBox]
      puts "tile [$inst getName] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] [$inst getOrient]"
    }
    continue
  }
  if {$type eq "CORE_SPACER"} continue
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + [area $master]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts "cells $cells slvt $slvt cell_area $cell_area tap_area $tap_area macro_area $macro_area"
