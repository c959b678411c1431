# Kit files

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Threshold flavours in order of preference; the first gives the flops.
set vt_flavors {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# Collect Liberty files for one corner (SS, TT or FF)
proc kit_liberty {corner} {
  global lib_dir vt_flavors vt_names
  set files {}
  foreach vt $vt_flavors {
    set name [dict get $vt_names $vt]
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

set flop_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Macros have a typical view only
set macro_names {fakeregfile_128x64 fakeregfile_64x64}
set macro_liberty {}
set macro_lef {}
foreach macro $macro_names {
  lappend macro_liberty $lib_dir/$macro.lib
  lappend macro_lef $platform/lef/$macro.lef
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lef {}
foreach vt $vt_flavors {
  lappend cell_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out of mapping and repair
set dont_use_synth {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ* DFFASR* ICG*DC_* DHL* DLL*}

set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# Fill of every flavour, so that each gap can match the implant beside it
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Threads of every OpenROAD stage, whoever starts it
set flow_threads 8
