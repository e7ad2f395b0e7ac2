# ASAP7 views, shared by every stage

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set vt_tags $::env(VT_TAGS)

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_names {fakeram_256x128 fakeram_256x64}
set macro_lefs {}
foreach name $macro_names {
  lappend macro_lefs $platform_dir/lef/$name.lef
}

# Liberty by corner
array set corner_code {slow SS typical TT fast FF}
proc kit_libs {corner} {
  global lib_dir vt_tags corner_code macro_names
  set code $corner_code($corner)
  set libs {}
  foreach tag $vt_tags {
    set vt [expr {$tag eq "SL" ? "SLVT" : "${tag}VT"}]
    foreach group {AO OA SIMPLE} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  # fakeram has one typical view, read into every corner
  foreach name $macro_names {
    lappend libs $lib_dir/$name.lib
  }
  return $libs
}
