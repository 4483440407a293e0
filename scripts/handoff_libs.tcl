# Liberty of one corner (SS, FF or TT): the cells of every Vt, then the SRAMs, whose one view serves each corner

proc handoff_liberty_files {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}
