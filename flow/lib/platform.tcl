# ============================================================================
# platform.tcl : ASAP7 files, corners and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# LVT comes first, so flops, ties and clock buffers are taken from it.
# Synthesis maps to LVT and RVT only: with SLVT as well, abc put 36% of
# the slice's cells on SLVT against a limit of 28%. Timing repair swaps
# cells to SLVT by slack instead.
set vt_tags {L R SL}
set synth_vt_tags {L R}
set vt_names {L LVT R RVT SL SLVT}

# ----------------------------------------------------------------------------
# Liberty, slow corner (SS, 0.63 V, 100 C)
# ----------------------------------------------------------------------------

set slow_libs {}
foreach tag $vt_tags {
  set vt [dict get $vt_names $tag]
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set slow_flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set synth_libs {}
foreach lib $slow_libs {
  foreach tag $synth_vt_tags {
    if {[string match *_[dict get $vt_names $tag]_SS_* $lib]} {
      lappend synth_libs $lib
    }
  }
}

# The SRAM macros have a typical view only
proc macro_lib {name} {
  return $::lib_dir/$name.lib
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc macro_lef {name} {
  return $::lef_dir/$name.lef
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# Fractional-drive cells are left out as the platform does. DFFHQx4 has no
# scan twin, and scan flops and clock gates are placed by the flow and the
# RTL, never by mapping or repair.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high  {TIEHIx1_ASAP7_75t_L H}
set tie_low   {TIELOx1_ASAP7_75t_L L}
set tap_cell  TAPCELL_ASAP7_75t_L
set site_name asap7sc7p5t

# Scan twins of the mapped flops, by drive
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Port drivers and loads of the constraints
set port_driver BUFx4_ASAP7_75t_R
