source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $threads
read_db $results/2_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m7_strap width pitch
add_pdn_stripe -grid core -layer M7 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
  -offset [expr {$pitch / 4}]

# M8 and M9 straps come in VDD and VSS pairs every eighth of the bump pitch,
# so each bump's pad covers two or three straps of its own net.
set top_pitch [expr {$bump_pitch / 8}]
set top_spacing [expr {$top_pitch / 2 - $top_strap_width}]
set first_vdd_x [expr {$die_center_x - $top_pitch / 4}]
set first_vdd_y [expr {$die_center_y - $top_pitch / 4}]
set offset_x [expr {fmod($first_vdd_x - [$core xMin] / double($dbu), $top_pitch)}]
set offset_y [expr {fmod($first_vdd_y - [$core yMin] / double($dbu), $top_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_spacing -pitch $top_pitch \
  -offset $offset_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_spacing -pitch $top_pitch \
  -offset $offset_x -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRIDS
# Each macro's M4 supply pins are joined by M5 straps across the macro, and
# these reach the core grid's M6 and M7 straps above it.
lassign $macro_strap width pitch
define_pdn_grid -name macros -macro -cells [lsearch -all -inline -not -exact $macro_masters $line_master] \
  -voltage_domains CORE -orient {R0 MY}
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] \
  -offset [expr {$pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# The level-line macros stand in the die's lower corners, farthest from the
# bumps, so their grid has wider M5 straps and M7 straps of its own at half
# the core's pitch, which carry on to M8.
lassign $line_macro_strap width pitch
lassign $line_macro_m7_strap m7_width m7_pitch
define_pdn_grid -name line_macros -macro -cells $line_master -voltage_domains CORE -orient {R0 MY}
add_pdn_stripe -grid line_macros -layer M5 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] \
  -offset [expr {$pitch / 4}]
add_pdn_stripe -grid line_macros -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset [expr {$m7_pitch / 4}]
add_pdn_connect -grid line_macros -layers {M4 M5}
add_pdn_connect -grid line_macros -layers {M5 M6}
add_pdn_connect -grid line_macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid line_macros -layers {M7 M8}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/3_pdn_$net.rpt
}

write_db $results/3_pdn.odb
