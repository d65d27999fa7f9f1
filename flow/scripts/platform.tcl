set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeram7_256x32}

# kit liberty by corner (SS, TT, FF) and flavor (LVT, RVT, SLVT)
proc cell_libs {corner flavors} {
  set found {}
  foreach flavor $flavors {
    set dir $::platform_dir/lib/NLDM
    lappend found $dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    lappend found $dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    lappend found $dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    lappend found $dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    lappend found $dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  return $found
}

proc cell_lefs {flavors} {
  set found {}
  foreach flavor $flavors {
    set tag [string map {VT ""} $flavor]
    lappend found $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $found
}

proc sram_lefs {} {
  lmap master $::sram_masters { string cat $::platform_dir/lef/$master.lef }
}

# the srams have a typical view only, read into every corner
proc sram_libs {} {
  lmap master $::sram_masters { string cat $::platform_dir/lib/NLDM/$master.lib }
}
