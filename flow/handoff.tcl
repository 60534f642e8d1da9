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
  # From the corner's hand-off SPEF, which is the sign-off's extraction of
  # the final design at that corner, so that the views time the block as the
  # sign-off judged it. The SPEF is read between markers, and the hand-off
  # fails on any warning or error between them (a net or pin of the SPEF that
  # the DEF lacks). Every net with a load must be annotated in full.
  read_one_corner $step
  read_layout_lefs
  read_def $::env(HANDOFF_DEF)

  puts "=== reading spef $out/$design.$step.spef"
  read_spef $out/$design.$step.spef
  puts "=== read spef"
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "the SPEF annotates some nets in part: $annotation"
  }
  set unloaded 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    # A pin on no net gives the pointer NULL.
    if {$net ne "" && $net ne "NULL"} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
        error "the SPEF leaves out $name, which drives [llength $loads] pins"
      }
    }
    incr unloaded
  }
  puts "annotation: every driver with a load annotated, $unloaded without a load"

  # Functional mode, from a copy of its constraints without driving cells.
  # write_timing_model would count the driving cell into every arc.
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name ${design}_$step -cell_name $design $out/$design.$step.lib
}
