# The kit's cells at one corner and the macros' own views, for a session that loads one corner only.
proc read_corner_libraries {corner} {
  set platform $::env(PLATFORM_DIR)
  source $platform/liberty_suppressions.tcl
  foreach vt $::env(SYNTH_VT) {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release.lib
      if {[file exists $name.gz]} {
        set name $name.gz
      }
      read_liberty $name
    }
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
