# ASAP7 views

set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64}

set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $lef_dir/$macro.lef
}

# Slow corner
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  lappend slow_libs $lib_dir/$macro.lib
}
