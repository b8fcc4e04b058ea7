set_thread_count 4
read_db $::env(POWER_DB)

# slow corner cells, and the macro views without power groups
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set name $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_$release.lib
    if {[file exists $name.gz]} {
      set name $name.gz
    }
    read_liberty $name
  }
}
foreach macro $::env(POWER_MACROS) {
  read_liberty $::env(POWER_VIEWS)/$macro.lib
}
read_sdc $::env(POWER_SDC)

# extracted parasitics when given, else estimated from placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
