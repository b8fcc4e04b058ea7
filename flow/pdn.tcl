set_thread_count $::env(THREADS)
read_db $::env(FLOOR_DB)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and lower straps, as the platform grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0

# upper mesh, supply only
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0 -extend_to_boundary

# Bumps of both nets alternate down each bump column, so every column gets two VDD and VSS
# pairs inside the pad's width and each pad lands on wires of its own net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin] - [[$block getDieArea] xMin]) / $dbu}]
set bump_x [expr {$::env(BUMP_OFFSET) - $core_x}]
set pad_half [expr {$::env(BUMP_SIZE) / 2.0}]
foreach pair_offset [list [expr {1.0 - $pad_half}] 1.0] {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch $::env(BUMP_PITCH) \
    -offset [expr {$bump_x + $pair_offset}] -starts_with POWER -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cuts stand closer than the via spacing rules allow from M6 up
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros take the M5 straps on their M4 supply pins
set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PDN_DB)
