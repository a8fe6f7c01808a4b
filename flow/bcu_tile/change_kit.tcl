yosys -import
source [file join [file dirname [info script]] .. lib kit.tcl]

set module $::env(MODULE)
set rtl_dir $::env(RTL_DIR)
set out $::env(OUT_DIR)
set kit_kinds $::env(KIT_KINDS)
file mkdir $out

# Synthesis gets only the kit's gates, and DFFHQNx1, which the floorplan turns into the
# scan flop. Hold cells and ties are left out, since hilomap places the ties. The cells
# are copied from the LVT libraries into one library in the build folder, because ABC
# crashed both on the whole libraries with every other cell dont_use and on one copy
# per library.
set mapped_kinds [concat DFFHQNx1 [lsearch -all -inline -not -regexp $kit_kinds {^(SDF|HB|TIE)}]]
set kit_lib $out/kit_LVT_SS.lib
set header ""
set cells ""
foreach group $lib_groups {
  set file [open $kit_lib_dir/asap7sc7p5t_[format $group LVT SS].lib]
  set text [read $file]
  close $file
  set text [string range $text 0 [string last "\n\}" $text]]
  set starts [lmap range [regexp -all -indices -inline {\n  cell \(} $text] {lindex $range 0}]
  if {$header eq ""} {
    set header [string range $text 0 [lindex $starts 0]-1]
  }
  foreach start $starts end [concat [lrange $starts 1 end] [string length $text]] {
    set cell [string range $text $start [expr {$end - 1}]]
    regexp {cell \((\w+)_ASAP7_75t_L\)} $cell -> kind
    if {$kind in $mapped_kinds} {
      append cells $cell
    }
  }
}
set file [open $kit_lib w]
puts $file "$header$cells\n\}"
close $file
foreach lib [corner_libs SS] {
  read_liberty -lib $lib
}

# The module is elaborated and synthesized alone, its submodules as black boxes. Run on
# the whole tile, synthesis mapped modules that the change leaves alone differently in
# the two revisions (each multiplier by 10 cells).
set sources [lsort [glob $rtl_dir/*.sv]]
set blackboxes {}
foreach source $sources {
  set name [file rootname [file tail $source]]
  if {$name ne $module} {
    lappend blackboxes --blackboxed-module $name
  }
}
read_slang -D SYNTHESIS --ignore-assertions --top $module {*}$blackboxes {*}$sources
hierarchy -top $module

synth -top $module -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $kit_lib
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
setundef -zero
abc -script $repo/flow/lib/abc.script -D 1000 -constr $out/abc.constr -liberty $kit_lib
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -o $out/$module.stat stat -top $module -liberty $kit_lib
write_blif -top $module -gates -impltf -cname -blackbox $out/$module.blif
