source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step $::env(ROUTE_STEP)
set_thread_count $threads

read_corner_libraries
if {$step eq "global"} {
  read_db $results/6_cts.odb
} else {
  read_db $results/7_1_groute.odb
}
set ::clock_tree_built 1
read_mode_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# M8 and M9 carry the power grid alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

if {$step eq "global"} {
  # GLOBAL ROUTE
  global_route -congestion_report_file $reports/7_1_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1

  # TIMING REPAIR ON GLOBAL ROUTES
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_opt_config -area_per_period $repair_area_per_period
  repair_timing -setup -setup_margin $setup_margin
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/7_1_congestion_repaired.rpt
  check_placement -verbose

  # REPORTS
  estimate_parasitics -global_routing
  foreach scene [timing_scenes] {
    report_checks -path_delay max -corner $scene -group_path_count 10 -sort_by_slack -digits 1 > $reports/7_1_setup_$scene.rpt
    report_checks -path_delay min -corner $scene -group_path_count 10 -sort_by_slack -digits 1 > $reports/7_1_hold_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_1_limits.rpt
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_design_area
  write_db $results/7_1_groute.odb
} else {
  # DETAILED ROUTE
  # The kit has no antenna rules, so the router's own cure is all that runs.
  detailed_route -output_drc $reports/7_2_route_drc.rpt -or_seed $route_seed -verbose 1
  check_antennas -report_file $reports/7_2_antennas.rpt

  # Extraction drops the router's patches, so the database is written first.
  write_db $results/7_2_route.odb

  # REPORTS
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  foreach scene [timing_scenes] {
    report_checks -path_delay max -corner $scene -group_path_count 10 -sort_by_slack -digits 1 > $reports/7_2_setup_$scene.rpt
    report_checks -path_delay min -corner $scene -group_path_count 10 -sort_by_slack -digits 1 > $reports/7_2_hold_$scene.rpt
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_design_area
}
