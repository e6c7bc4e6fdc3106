# ASAP7 VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_lef $platform_dir/lef/fakeram_256x128.lef
set sram_lib $platform_dir/lib/NLDM/fakeram_256x128.lib

# Liberty of one threshold flavour at one corner (SS or FF)
proc kit_libs {corner flavour} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib]
}

# LVT first, since the first library sets the units and gives flops and clock buffers.
# SLVT speeds the late paths. The RVT register library only serves the instantiated clock gate.
proc cell_libs {corner} {
  global lib_dir
  set rvt_seq $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  return [concat [kit_libs $corner L] [kit_libs $corner SL] [list $rvt_seq]]
}

# CELL CHOICE
# No register may take a cell without a scan twin, so flops map to DFFHQN and later become SDFH.
# DFFASRHQN stays for the reset synchronizers, which are not scanned.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  *_ASAP7_75t_R
  DFFHQx4* DFFLQx4* DHL* DLL*
  SDF* ICG*
}
set clock_gate_cell ICGx1_ASAP7_75t_R
set hold_cells {HB*xp67_ASAP7_75t_L}

set tap_cell TAPCELL_ASAP7_75t_L
set port_buffer_cell BUFx3_ASAP7_75t_L
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
# Gaps beside a cell are filled from its own threshold flavour, since the implants differ.
set fill_cells {}
foreach flavour {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

set setrc_tcl $platform_dir/setRC.tcl
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
