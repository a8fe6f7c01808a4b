source [file join [file dirname [info script]] open.tcl]
# the route stage's database, or that of a repair after it
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "5_route"}]
read_db $build/$routed.odb

# database, DEF and netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]] $build/6_final.v

# parasitics and timing in a session of their own on the written database
file mkdir $build/logs
exec env DB=$build/6_final.odb REPORT=6_final openroad -no_init -exit $repo/flow/lib/routed_report.tcl \
  >& $build/logs/6_final_report.log
set summary [open $build/reports/6_final.txt]
foreach line [split [string trim [read $summary]] "\n"] {
  puts "6_final: $line"
}
close $summary
