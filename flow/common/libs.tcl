# ============================================================================
# libs.tcl : ASAP7 corners, Liberty and LEF lists
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Corners and threshold flavours
# ----------------------------------------------------------------------------
# Corner names follow the Liberty files: SS 0.63 V 100 C, TT 0.70 V 0 C,
# FF 0.77 V 25 C.
set vt_suffix [dict create LVT L RVT R SLVT SL]
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

proc liberty_files {corner vt} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

proc cell_lef {vt} {
  global lef_dir vt_suffix
  return $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Cells kept from mapping and repair
# ----------------------------------------------------------------------------
# The fractional sizes (x1p, xp) stay out, as in the kit's own flow, to
# ease congestion. DFFHQx4 and DFFLQx4 have no scan twin, so flops map to DFFHQN and are
# swapped for SDFH before placement. Scan flops and clock gates come only
# from that swap and from the clock_gate wrapper.
set dont_use_place {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4*
  DFFLQx4*
}
set dont_use_synth [concat $dont_use_place {SDF* ICG*}]
