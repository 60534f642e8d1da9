source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set final $::env(FINAL_DIR)
set spef_dir $::env(SPEF_DIR)
set_thread_count $threads

read_corner_libraries
read_db $results/8_final.odb
set ::clock_tree_built 1
read_mode_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# SIGN-OFF PARASITICS
# The repair starts from the wires as sign-off extracted them, at each corner
# of every mode.
foreach scene [timing_scenes] {
  read_spef -corner $scene $spef_dir/[dict get {slow SS fast FF} [lindex [split $scene _] end]].spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# STATE BEFORE THE REPAIR
# Each signal net is known by its pins and the place and size of their
# cells, so a net whose signature changes gets its wires rerouted.
set block [ord::get_db_block]
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set before [net_signatures $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
global_route -start_incremental

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_opt_config -area_per_period $repair_area_per_period
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Cells that kept their size and place are locked through legalization, so
# only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}

# WIRES OF CHANGED NETS
set after [net_signatures $block]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "Nets rerouted: $touched"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

# DETAILED ROUTE AND FILL
detailed_route -output_drc $reports/9_eco_drc.rpt -or_seed $route_seed -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/9_eco_drc_final.rpt

write_db $results/9_eco.odb
write_def $final/final.def
write_verilog $final/final.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach scene [timing_scenes] {
  report_checks -path_delay max -corner $scene -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_eco_setup_$scene.rpt
  report_checks -path_delay min -corner $scene -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_eco_hold_$scene.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
