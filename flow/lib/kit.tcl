set repo [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $repo/build/kit/lib

# cell libraries
set vt_tags {L R SL}
set lib_groups {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123 SIMPLE_%s_%s_nldm_211120}
set vt_names {L LVT R RVT SL SLVT}

proc corner_libs {corner} {
  set libs {}
  foreach tag $::vt_tags {
    foreach group $::lib_groups {
      lappend libs $::kit_lib_dir/asap7sc7p5t_[format $group [dict get $::vt_names $tag] $corner].lib
    }
  }
  lappend libs $::platform/lib/NLDM/fakeram7_256x32.lib
  return $libs
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs [list $platform/lef/fakeram7_256x32.lef]

# cell choices
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set flop_lib $kit_lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# cells that synthesis never picks: scan flops and clock gates come from the flow and
# the RTL, DFFHQx4 has no scan twin, and fractional drives crowd the routing
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# cells that repair never picks
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
