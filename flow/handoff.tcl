source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] .. scripts view_corners.tcl]
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)              ;# layout, or a corner of view_corners

proc read_layout_lefs {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# Words: corner. The corner's cell views and the macros' typical views.
proc read_one_corner {corner} {
  foreach file [view_liberty_files $::env(PLATFORM_DIR) $corner] {
    read_liberty $file
  }
}

if {$step eq "layout"} {
  # LAYOUT VIEWS
  read_layout_lefs
  read_def $::env(HANDOFF_DEF)

  write_abstract_lef -bloat_occupied_layers $out/$design.abstract.lef
  write_verilog $out/$design.v
  write_verilog -include_pwr_gnd $out/$design.pg.v

} else {
  # TIMING VIEWS OF ONE CORNER
  # The kit has one set of extraction rules, so the three corners' SPEF files
  # carry the same parasitics; the cell views differ.
  read_one_corner $step
  read_layout_lefs
  read_def $::env(HANDOFF_DEF)
  source $platform/setRC.tcl

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$design.$step.spef
  read_spef $out/$design.$step.spef

  # Functional mode, from a copy of its constraints without driving cells.
  # write_timing_model would count the driving cell into every arc.
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name ${design}_$step -cell_name $design $out/$design.$step.lib
}
