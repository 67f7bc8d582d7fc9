# Liberty of one corner for a session outside the stock flow

proc read_corner_libs {corner} {
  set dir $::env(PLATFORM_DIR)/lib/NLDM
  set code [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty $dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty $dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    read_liberty $dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  }
  read_liberty $dir/fakeram_256x64.lib
  read_liberty $dir/fakeram7_128x64.lib
  if {$::env(LEVEL) eq "colfax_tbu"} {
    read_liberty $::env(SLICE_VIEWS)/tbu_slice_${corner}.lib
  }
}
