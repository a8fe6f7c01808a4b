source [file join [file dirname [info script]] kit.tcl]

set design $::env(DESIGN)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set build [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$repo/build/$level"}]
file mkdir $build/reports
source $repo/flow/$design/setup.tcl

# a level other than the cell's own, such as a speed grade, overrides some settings
if {$level ne $design} {
  source $repo/flow/$level/setup.tcl
}
set_thread_count $::env(THREADS)

# the kit's libraries differ in arc names between corners, and some have arcs
# from output pins, neither of which matters here
suppress_message STA 1111
suppress_message STA 1212

# a level's own step at a named point of a stage, where the level has one
proc level_step {name} {
  global repo level design
  if {$level ne $design && [file exists $repo/flow/$level/$name.tcl]} {
    uplevel #0 [list source $repo/flow/$level/$name.tcl]
  }
}

# timing at the slow and fast corners, or at the one corner of a view
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] [block_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}

# the previous stage's database
proc open_stage {database} {
  read_db $database
  source $::platform/setRC.tcl
  read_flow_sdc
}

# the flow stops on a constraint that names an object the design lacks
proc read_flow_sdc {} {
  global repo level
  utl::teeStringBegin
  read_sdc $repo/constraints/${level}_func.sdc
  if {[regexp {STA-0(36[0-9]|471)} [utl::teeStringEnd]]} {
    error "constraints/${level}_func.sdc names objects that do not exist"
  }
  # the flow times shift paths at the functional clock, so that they get hold repair
  unset_case_analysis [get_ports scan_en]
  # scan_en changes at the pace of the 10 ns shift clock, ten clk periods
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  set_dont_use $::place_dont_use
}
