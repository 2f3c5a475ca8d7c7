set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_macro_masters {fakeram_256x128 fakeregfile_64x64}
set kit_site asap7sc7p5t
set kit_tap_master TAPCELL_ASAP7_75t_R

# vt flavours: library tag and cell-name suffix
array set kit_vt_tag {RVT R LVT L SLVT SL}

proc kit_cell_lefs {vts} {
  global kit_dir kit_vt_tag
  set files {}
  foreach vt $vts {
    lappend files $kit_dir/lef/asap7sc7p5t_28_$kit_vt_tag($vt)_1x_220121a.lef
  }
  return $files
}

proc kit_macro_lefs {} {
  global kit_dir kit_macro_masters
  lmap master $kit_macro_masters { string cat $kit_dir/lef/$master.lef }
}

# corner is SS (setup, 0.63 V 100 C), TT (typical, for the views) or FF (hold, 0.77 V 0 C)
proc kit_cell_libs {corner vts} {
  global kit_lib_dir
  set files {}
  foreach vt $vts {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $kit_lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $files
}

# the macros have one typical view, used at every corner
proc kit_macro_libs {} {
  global kit_lib_dir kit_macro_masters
  lmap master $kit_macro_masters { string cat $kit_lib_dir/$master.lib }
}

# flops that the scan swap has no twin for, latches, inferred clock gates and the kit's congestion bars
set kit_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQNx* DFFASRHQNx1_* DHLx* DLLx*
  SDF* ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}

set kit_scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

set kit_rc_tcl $kit_dir/setRC.tcl
set kit_rc_rules $kit_dir/rcx_patterns.rules
