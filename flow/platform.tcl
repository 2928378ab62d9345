# ASAP7 views, read where the platform keeps them

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_script $platform_dir/setRC.tcl

# The first threshold flavour gives the flops, ties and buffers that the flow adds
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Corners: SS (0.63 V, 100 C) for setup, FF for hold, TT for a block's typical view
proc cell_liberty_files {corner} {
  set files {}
  foreach vt $::vt_names {
    foreach family {AO OA SIMPLE} {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

set flop_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Memories have one typical view, used at both corners
set memory_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28}
proc memory_lef {master} {
  return $::platform_dir/lef/$master.lef
}
proc memory_liberty {master} {
  return $::platform_dir/lib/NLDM/$master.lib
}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin. Scan flops and clock gates come from the scan step and the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_master TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
