# slow corner, LVT then RVT unless IMR_VTS names others; macros stay last, since the first file sets the units
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vts {LVT RVT}
if {[info exists ::env(IMR_VTS)] && $::env(IMR_VTS) ne ""} {
  set vts $::env(IMR_VTS)
}
set cell_libs {}
foreach vt $vts {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}
set macro_libs {}
foreach macro $macros {
  lappend macro_libs $lib_dir/$macro.lib
}
