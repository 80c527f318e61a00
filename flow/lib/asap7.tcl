# ----------------------------------------------------------------------
# asap7.tcl          ASAP7 libraries, views and cell choices
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir     $platform_dir/lib/NLDM

# ---- threshold flavours ----------------------------------------------

# RVT comes first so that flops, ties and clock buffers default to it.
# SLVT joins only when a stage asks for it, because at most a quarter of
# the cells may be SLVT.
set vt_flavours {RVT LVT}
if {[info exists ::env(USE_SLVT)] && $::env(USE_SLVT)} {
  lappend vt_flavours SLVT
}

# ---- Liberty by corner ------------------------------------------------

# The slow corner is the one that synthesis and placement read. Stages
# from the clock tree on load the fast one beside it for hold.
foreach {corner_name corner_tag} {slow SS typical TT fast FF} {
  set ${corner_name}_lib_files {}
  foreach vt $vt_flavours {
    lappend ${corner_name}_lib_files \
      $nldm_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib \
      $nldm_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
      $nldm_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
      $nldm_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz \
      $nldm_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
  }
}

# The SRAM has one typical view, which serves every corner.
set macro_lib_files [list $nldm_dir/fakeram_256x128.lib]

# ---- LEF --------------------------------------------------------------

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

array set vt_lef_tag {RVT R LVT L SLVT SL}
set cell_lef_files {}
foreach vt $vt_flavours {
  lappend cell_lef_files $platform_dir/lef/asap7sc7p5t_28_$vt_lef_tag($vt)_1x_220121a.lef
}

set macro_lef_files [list $platform_dir/lef/fakeram_256x128.lef]

# ---- layout views ---------------------------------------------------------

set extraction_rules $platform_dir/rcx_patterns.rules

# The technology LEF gives the cut layers no resistance, so extraction
# counts every via as 0 ohm. These are the platform's via resistances in
# ohm, which sign-off's extraction also applies. Without them the spine
# clock trunk of the top timed 57 ps faster than at sign-off.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set klayout_tech     $platform_dir/KLayout/asap7.lyt
set cell_gds_files   {}
set fill_cells       {}
foreach vt $vt_flavours {
  lappend cell_gds_files $platform_dir/gds/asap7sc7p5t_28_$vt_lef_tag($vt)_220121a.gds
  lappend fill_cells FILLER_ASAP7_75t_$vt_lef_tag($vt) FILLERxp5_ASAP7_75t_$vt_lef_tag($vt)
}

# ---- cell choices -------------------------------------------------------

# Fractional-drive cells are left out as in the platform, because their
# pins crowd M1 and slow the router.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  DFFLQN*
  DFFASRHQN*
  DHL*
  DLL*
  SDFL*
}

# Synthesis maps to plain flops only. The scan swap then gives each one
# its twin of the same drive.
set synth_dont_use_cells [concat $dont_use_cells {SDFH*}]

set scan_twins {
  {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}
}

set site_name         asap7sc7p5t
set tap_cell          TAPCELL_ASAP7_75t_R
set tie_high_cell     {TIEHIx1_ASAP7_75t_R H}
set tie_low_cell      {TIELOx1_ASAP7_75t_R L}
set buffer_cell       BUFx2_ASAP7_75t_R
set driver_cell       BUFx4_ASAP7_75t_R
set buffer_masters    {BUF* HB*}
set inverter_masters  {INV*}

# ---- grid figures ------------------------------------------------------

set row_height     0.270
set site_width     0.054
set m3_pitch       0.036
set m4_pitch       0.048
set m5_pitch       0.048
set m7_pitch       0.064
set tap_reach      30.0
