# PLATFORM FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours in order of preference, so LVT gives the flops and clock buffers.
# RVT is left out so that LVT stays the main flavour. Given the choice, ABC sized most cells to RVT (r03).
set vt_flavours {LVT SLVT}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}

set macro_names {fakeram_256x64 fakeram_256x128}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# LIBERTY BY CORNER
foreach {corner tag} {slow SS typical TT fast FF} {
  set liberty_files($corner) {}
  foreach vt $vt_flavours {
    lappend liberty_files($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# CELL CHOICES
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set clock_gate_cell ICGx1_ASAP7_75t_L
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set scan_out_gate_cell {AND2x2_ASAP7_75t_L A B Y}
set tap_cell TAPCELL_ASAP7_75t_L
set site_name asap7sc7p5t

# SCAN TWINS
set scan_twins {}
foreach vt {L SL} {
  foreach drive {1 2 3} {
    lappend scan_twins DFFHQNx${drive}_ASAP7_75t_$vt SDFHx${drive}_ASAP7_75t_$vt
  }
}
