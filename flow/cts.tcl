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
# Each macro clock pin gets a buffer of its own at the pin. Its first feed is
# the input of the leaf driver nearest to it, so it sits near the depth of
# the registers without loading their leaf. Only buffers and pairs of
# inverters are followed from the macro's old net.
proc tree_nets {net} {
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
    if {!$inverted} {
      lappend found $net
    }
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
      }
    }
  }
  return $found
}

proc sink_pin {iterm} {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macro_buffers {}
foreach {iterm net} $macro_clocks {
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [tree_nets $net] {
    foreach driver [$leaf getITerms] {
      if {[$driver getIoType] ne "OUTPUT" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set has_register 0
      foreach sink [$leaf getITerms] {
        if {[$sink getIoType] eq "INPUT" && ![regexp {^(BUF|HB|INV|CKINV)} [[[$sink getInst] getMaster] getName]]} {
          set has_register 1
        }
      }
      if {!$has_register} {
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
  set buffer [insert_buffer -load_pins [get_pins $name/$macro_clock_pin] -buffer_cell $macro_clock_buffer \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clk_macro -net_name clk_macro]
  lappend macro_buffers $iterm [$block findInst [get_full_name $buffer]] $net [list $pin_x $pin_y]
}

# MACRO CLOCK ARRIVAL
# A macro closes two halves of the state loop: its address and write data
# come from registers, and its read data go to registers of the next stage.
# A later macro clock gives the first half what it takes from the second, so
# the arrival that balances them lies halfway between the two slacks. For
# each macro on the loop, twice round, the points of the tree within reach
# whose arrival comes nearest that target are tried in turn, with the buffer
# at the pin and beside the point. The trial kept is the one that leaves the worst half of
# all loop macros best, then the macro's own worse half. A macro with a
# tenth of the period in hand on both halves is not on the loop and keeps
# its first feed. Paths between macros are left out, since they launch and
# capture at the same pin. Timing is read at the first scene, which is the
# functional mode at SS.
set register_cells {}
foreach cell [all_registers -cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend register_cells $cell
  }
}

proc worst_slack {paths} {
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

proc loop_halves {macro} {
  set cell [get_cells $macro]
  list [worst_slack [find_timing_paths -from $::register_cells -to $cell -path_delay max -group_path_count 1]] \
    [worst_slack [find_timing_paths -from $cell -to $::register_cells -path_delay max -group_path_count 1]]
}

proc loop_worst {macros} {
  set worst ""
  foreach macro $macros {
    foreach slack [loop_halves $macro] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc feed_macro {buffer net location} {
  set feed [$buffer findITerm A]
  if {[$feed getNet] ne $net} {
    $feed disconnect
    $feed connect $net
  }
  $buffer setLocation {*}$location
  estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_period [get_property [get_clocks clk] period]
set loop_macros {}
foreach {iterm buffer net location} $macro_buffers {
  set name [[$iterm getInst] getName]
  lassign [loop_halves $name] address_slack read_slack
  if {$address_slack ne "" && $read_slack ne "" && min($address_slack, $read_slack) < $clock_period / 10.0} {
    lappend loop_macros $name
  }
}
puts "Macros on the state loop: $loop_macros"

set reach [expr {round($macro_clock_reach * $dbu)}]
set balance {}
foreach {iterm buffer net location} [concat $macro_buffers $macro_buffers] {
  set name [[$iterm getInst] getName]
  if {$name ni $loop_macros} {
    continue
  }
  lassign $location pin_x pin_y
  lassign [loop_halves $name] address_slack read_slack
  set arrival [get_property [get_pins $name/$macro_clock_pin] arrival_max_rise]
  set target [expr {$arrival + ($read_slack - $address_slack) / 2.0}]
  set offset [expr {$arrival - [get_property [sink_pin [$buffer findITerm A]] arrival_max_rise]}]

  # Candidates by their expected arrival, the present feed first
  set current [[$buffer findITerm A] getNet]
  set candidates {}
  foreach tree_net [tree_nets $net] {
    if {$tree_net eq $current} {
      continue
    }
    set nearest ""
    set nearest_distance 0
    foreach sink [$tree_net getITerms] {
      if {[$sink getIoType] ne "INPUT" || [$sink getInst] eq $buffer || [[[$sink getInst] getMaster] isBlock]} {
        continue
      }
      lassign [iterm_center $sink] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance <= $reach && ($nearest eq "" || $distance < $nearest_distance)} {
        set nearest $sink
        set nearest_distance $distance
      }
    }
    if {$nearest ne ""} {
      set expected [expr {[get_property [sink_pin $nearest] arrival_max_rise] + $offset}]
      lappend candidates [list [expr {abs($expected - $target)}] $tree_net [[$nearest getInst] getLocation]]
    }
  }
  set trials [list [list $current [$buffer getLocation]]]
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$macro_clock_trials - 1}]] {
    lassign $candidate error tree_net place
    lappend trials [list $tree_net [$buffer getLocation]] [list $tree_net $place]
  }

  set best ""
  foreach trial $trials {
    lassign $trial tree_net place
    feed_macro $buffer $tree_net $place
    set worst [loop_worst $loop_macros]
    lassign [loop_halves $name] address_now read_now
    set own [expr {min($address_now, $read_now)}]
    if {$best eq "" || $worst > [lindex $best 0] + 0.5
        || ($worst > [lindex $best 0] - 0.5 && $own > [lindex $best 1] + 0.5)} {
      set best [list $worst $own $tree_net $place $address_now $read_now \
        [get_property [get_pins $name/$macro_clock_pin] arrival_max_rise]]
    }
  }
  lassign $best worst own best_net best_place address_now read_now arrival_now
  feed_macro $buffer $best_net $best_place
  lappend balance [format "%-18s %7.1f %7.1f %7.1f %7.1f | %7.1f %7.1f %7.1f %7.1f  %s" $name $arrival $address_slack \
    $read_slack $target $arrival_now $address_now $read_now $worst [$best_net getName]]
}
puts [format "%-18s %7s %7s %7s %7s | %7s %7s %7s %7s  %s" macro arrival address read target arrival address read loop feed]
puts [join $balance \n]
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
