# the placement drawn as boxes: macros, blocks, flops, SLVT, spare and other cells, channels
proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc write_picture {path width {area {}}} {
  set block [ord::get_db_block]
  set boxes [open $path.boxes w]
  puts $boxes [box_microns [$block getDieArea]]
  foreach blockage [$block getBlockages] {
    puts $boxes "channel [box_microns [$blockage getBBox]]"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind [expr {[string match fakeram* $name] ? "macro" : "block"}]
    } elseif {[string match spare_* [$inst getName]]} {
      set kind spare
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[string match SDF* $name] || [string match DFF* $name] || [string match DLL* $name]} {
      set kind flop
    } elseif {[string match *_SL $name]} {
      set kind slvt
    } else {
      set kind cell
    }
    puts $boxes "$kind [box_microns [$inst getBBox]]"
  }
  close $boxes
  exec python3 $::repo/flow/lib/picture.py $path.boxes $path $width {*}$area
  file delete $path.boxes
}
