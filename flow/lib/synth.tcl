yosys -import
source [file join [file dirname [info script]] kit.tcl]

set design $::env(DESIGN)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set out [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$repo/build/$level"}]
file mkdir $out/reports

# the delay target is the level's clk period
set sdc [open $repo/constraints/${level}_func.sdc]
if {![regexp -line {^create_clock -name clk -period (\d+) } [read $sdc] -> clock_period]} {
  error "constraints/${level}_func.sdc has no clk period"
}
close $sdc

# libraries at the slow corner
set libs [corner_libs SS]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the RTL, the tile as a black box at the top
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
if {$design eq "bcu_top"} {
  lappend slang_args --blackboxed-module bcu_tile
}
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "$repo/rtl"}]
read_slang {*}$slang_args {*}[lsort [glob $rtl_dir/*.sv]]
hierarchy -check -top $design

# Outputs that the parent leaves open keep their logic in a module of their own:
# the queue control's fill count, and the output slices' head_valid and the input
# merge's common_valid, which only the top's assertions read. Those modules are
# folded into their parents, where the unread logic is removed.
if {$design eq "bcu_top"} {
  setattr -mod -unset keep_hierarchy bcu_queue_control*
  flatten bcu_input_slice* bcu_output_slice* bcu_input_merge* bcu_output_merge*
  setattr -mod -set keep_hierarchy 1 bcu_broadcast* bcu_input_slice* bcu_output_merge* bcu_reg_port* bcu_sequencer* bcu_sync*
  flatten bcu_top
}

# the black box takes the tile's local parameters along, which no netlist reader accepts
if {$design eq "bcu_top"} {
  set tile_cells [tee -q -s result.string dump t:bcu_tile]
  foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $tile_cells] {
    setparam -unset $parameter t:bcu_tile
  }
}

# generic synthesis, hierarchy kept so that each multiplier is mapped on its own
synth -top $design -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# flops keep their register names
splitnets
yosys rename -wire {t:$_*DFF*}

# flops from the first Vt, never DFFHQx4, which has no scan twin
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# gates from LVT and RVT, SLVT is left to timing repair, which keeps it within its share
set liberty_args {}
foreach lib [lsearch -all -inline -not $libs *SLVT*] {
  lappend liberty_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
setundef -zero
abc -script $repo/flow/lib/abc.script -D $clock_period -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# keep has stopped the copies' registers from merging by now; kept aliases of
# a port would otherwise each get a buffer, some of them driving nothing
if {$design eq "bcu_top"} {
  setattr -unset keep w:*
  opt_clean -purge
}
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $out/reports/synth_stat.txt stat -top $design {*}$liberty_args

# each tile keeps its own broadcast stage and bus slices, none merged away
if {$design eq "bcu_top"} {
  set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
  foreach unit {bcu_broadcast_stage bcu_input_slice} {
    set counts [lmap module [lsearch -all -inline $modules "$unit*"] {llength [tee -q -s result.string select -list "$module/t:DFF*"]}]
    puts "synth: $unit copies with flops $counts"
    if {[llength $counts] != 8 || [lsort -unique $counts] eq "0" || [llength [lsort -unique $counts]] != 1} {
      error "expected eight equal copies of $unit"
    }
  }
  set top_flops [split [string trim [tee -q -s result.string select -list "bcu_top/t:DFF*"]] "\n"]
  set counts {}
  for {set tile 0} {$tile < 8} {incr tile} {
    lappend counts [llength [lsearch -all -glob $top_flops "bcu_top/output_slice?$tile?.u_output_slice.*"]]
  }
  puts "synth: bcu_output_slice copies with flops $counts"
  if {[lsort -unique $counts] eq "0" || [llength [lsort -unique $counts]] != 1} {
    error "expected eight equal copies of bcu_output_slice"
  }
}
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
