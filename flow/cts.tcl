source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $threads

read_corner_libraries
read_db $::env(PLACED_DB)
read_mode_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every port other than a clock meets a buffer of its own, so sign-off sees
# the buffer's load and drive at the pin. Clock ports get their tree's root.
# The buffers are kept from later repairs, which would take them out.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk pclk tck}} {
    continue
  }
  if {[$net isDoNotTouch]} {
    puts "Port [$bterm getName] is left as it is: its net is under dont_touch"
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port -net_name port]
  incr port_buffers
}
puts "Port buffers added: $port_buffers"

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. They are taken off before the tree and put back on its
# leaves, so the loop launches and captures on the same tree.
set macro_clocks {}
set row_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  set iterm [$inst findITerm $macro_clock_pin]
  lappend macro_clocks $iterm [$iterm getNet]
  $iterm disconnect
}
puts "Macro clock pins taken off the tree: [expr {[llength $macro_clocks] / 2}]"

# CLOCK ROOT
# The clk root stands at the centre of the cell area above the macro row and
# is fed from the north-centre pin.
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set root_y [expr {($row_top + [$core yMax]) / 2.0 / $dbu}]
set root [insert_buffer -net clk -buffer_cell $clock_root_buffer -location [list $root_x $root_y] \
  -buffer_name clk_root -net_name clk_root]
set_dont_touch $root
puts [format "Clock root %s at (%.1f, %.1f) um" [get_full_name $root] $root_x $root_y]

# TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter
report_cts -out_file $reports/6_cts.rpt

# MACROS ON THE TREE
# Each macro clock pin gets a buffer of its own, fed from the input of the
# leaf driver nearest to it, so it sits at the depth of the registers without
# loading their leaf. Only buffers and pairs of inverters are followed from
# the macro's old net.
proc leaf_nets {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } else {
        set leaf 1
      }
    }
    if {$leaf && !$inverted} {
      lappend found $net
    }
  }
  return $found
}

foreach {iterm net} $macro_clocks {
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $net] {
    foreach driver [$leaf getITerms] {
      if {[$driver getIoType] ne "OUTPUT" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of [$net getName] for [[$iterm getInst] getName]"
  }
  set feed [[$best findITerm A] getNet]
  set name [[$iterm getInst] getName]
  $iterm connect $feed
  insert_buffer -load_pins [get_pins $name/$macro_clock_pin] -buffer_cell $macro_clock_buffer \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clk_macro -net_name clk_macro
  puts [format "%-28s fed from %-32s beside %s" $name [$feed getName] [$best getName]]
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
source scripts/clock_report.tcl
clock_report $reports/6_cts_clocks_before_repair.rpt

# TIMING REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_opt_config -area_per_period $repair_area_per_period
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
clock_report $reports/6_cts_clocks.rpt
foreach scene [timing_scenes] {
  report_checks -path_delay max -corner $scene -group_path_count 10 -sort_by_slack -digits 1 > $reports/6_cts_setup_$scene.rpt
  report_checks -path_delay min -corner $scene -group_path_count 10 -sort_by_slack -digits 1 > $reports/6_cts_hold_$scene.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $results/6_cts.odb
