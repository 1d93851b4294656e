# ============================================================================
# libraries.tcl   Kit views for synthesis and layout
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Standard cells at the slow corner
# ----------------------------------------------------------------------------
# SLVT stays out until timing repair after the tree.
set vt_flavors {L R}

set slow_libs {}
foreach vt $vt_flavors {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
# Their Liberty is typical only and in ns and pF, so it is read after the
# standard cells, whose ps and fF the constraints use.
set macro_names {fakeram_256x64 fakeram7_256x32}

set macro_libs {}
set macro_lefs {}
foreach name $macro_names {
  lappend macro_libs $lib_dir/$name.lib
  lappend macro_lefs $lef_dir/$name.lef
}

# ----------------------------------------------------------------------------
# Cells kept out of mapping and repair
# ----------------------------------------------------------------------------
# Flip-flops stay DFFHQNx1, the only one with a scan twin (SDFHx1).
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFHQNx2*
  DFFHQNx3*
  DFFL*
  DHL*
  DLL*
  DFFASR*
}
