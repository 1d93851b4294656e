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

# ----------------------------------------------------------------------------
# Global route capacity
# ----------------------------------------------------------------------------
# M2 and M3 carry the cells' pin access, so they are reserved most.
set layer_adjustments {
  M2 0.50
  M3 0.35
  M4 0.20
  M5 0.20
  M6 0.15
  M7 0.15
}

# ----------------------------------------------------------------------------
# Parasitic estimate at global route
# ----------------------------------------------------------------------------
# The platform's layer values are a correlation to other designs. These are
# fitted to this block's extracted nets (run pass9). Resistance is set so
# that two-pin nets, whose whole resistance lies between driver and load,
# match their extraction. The estimate adds a stub on M2 from every pin to
# its gcell center, a third more M2 than the detailed route has, so M2 is
# set below the metal's own values. Units are kohm and fF per um.
set estimate_layer_rc {
  M2  2.03e-02  1.32e-01
  M3  2.93e-02  1.57e-01
  M4  1.72e-02  2.12e-01
  M5  1.73e-02  1.86e-01
  M6  1.12e-02  2.04e-01
  M7  1.14e-02  1.87e-01
}

# A routed signal net has 2.4 times the V2 and V3 cuts of its global route,
# 1.7 times the V4 and 1.3 to 1.4 times the upper cuts, from pin access and
# layer changes. Each cut the estimate counts carries the resistance of the
# routed cuts it stands for (the kit's 17.2, 11.8 and 8.2 ohm a cut). The
# estimate counts two V1 cuts a pin where the route has one, so V1 carries
# half a cut.
set estimate_via_resistance {
  V1  9.0e-03
  V2  3.65e-02
  V3  4.18e-02
  V4  1.96e-02
  V5  1.55e-02
  V6  1.16e-02
}

proc set_estimate_rc {} {
  foreach {layer resistance capacitance} $::estimate_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {cut resistance} $::estimate_via_resistance {
    set_layer_rc -via $cut -resistance $resistance
  }
}
