# ASAP7 views, read where the kit installs them

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_vts {R L SL}
set kit_macros {fakeram7_128x64 fakeram7_64x256 fakeram_256x64}
set site_width 0.054
set row_height 0.27

# Standard cells and macros stay in their own Liberty, one file a family.
proc kit_liberty_files {corner} {
  global kit_dir kit_vts kit_macros
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt $kit_vts {
    foreach family {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                    OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                    SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_[format $family $vt $tag]
    }
  }
  # The SRAMs have a typical view only, used at every corner.
  foreach macro $kit_macros {
    lappend files $kit_dir/lib/NLDM/$macro.lib
  }
  return $files
}

proc read_kit_lef {} {
  global kit_dir kit_vts kit_macros
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $kit_vts {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $kit_macros {
    read_lef $kit_dir/lef/$macro.lef
  }
}

proc read_kit_liberty {corner args} {
  foreach file [kit_liberty_files $corner] {
    read_liberty {*}$args $file
  }
}

# Wire values and cells kept out of repair
proc set_kit_parasitics {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}

proc set_kit_dont_use {} {
  # DFFHQx4 has no scan twin, and the xp and x1p sizes crowd pin access. The DC clock
  # gates need about 20 ps more enable setup than the plain ones of the same drive,
  # which the root gates' enables from far ports could not spare (staging, run 19).
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDFL* DFFASRHQN* ICGx*DC_ASAP7*}
}
