# The worst setup path between edge-triggered registers of a level at one mode and
# corner, on the sign-off run's own layout, parasitics, Liberty list and SDC (a hardened
# tile's view counts as a register). The sign-off's reports give five paths a group, and
# at the top the scan lockup latches fill them. Usage:
#   SO=build/so_top_full MODE=func CORNER=SS openroad -no_init -exit scripts/flop_to_flop.tcl
foreach name {SO MODE CORNER} {
  if {![info exists ::env($name)]} {
    puts "FLOP_TO_FLOP FAIL: $name is not set"
    exit 1
  }
}
set folder $::env(SO)/timing/$::env(MODE)/$::env(CORNER)
if {[catch {open $folder/sta.tcl} script]} {
  puts "FLOP_TO_FLOP FAIL: $script"
  exit 1
}
set text [read $script]
close $script
namespace eval ::so {}
foreach var {libs odb spef sdc helper} {
  if {![regexp -line "^set ::so::$var .*\$" $text line]} {
    puts "FLOP_TO_FLOP FAIL: no ::so::$var in $folder/sta.tcl"
    exit 1
  }
  eval $line
}
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
read_spef $::so::spef
set ::clock_tree_built 1
source $::so::helper
foreach sdc $::so::sdc {
  read_sdc $sdc
}
set paths [find_timing_paths -path_delay max -from [all_registers -edge_triggered -clock_pins] \
  -to [all_registers -edge_triggered -data_pins] -sort_by_slack -group_path_count 1]
if {![llength $paths]} {
  puts "FLOP_TO_FLOP FAIL: no path between edge-triggered registers"
  exit 1
}
set worst [lindex [lsort -real -index 0 [lmap path $paths {
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}]] 0]
lassign $worst slack from to
puts [format "FLOP_TO_FLOP %s: %s %s worst setup %+.1f (Liberty time unit, ps in this kit), %s to %s" [expr {$slack >= 0 ? "PASS" : "FAIL"}] \
  $::env(MODE) $::env(CORNER) $slack $from $to]
exit [expr {$slack >= 0 ? 0 : 1}]
