source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set_thread_count $threads

# LIBRARIES AND NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set um2 [expr {double($dbu) * $dbu}]

# CELL AREA
# Scan swaps each flop for its wider twin before placement, so the core is
# sized for the area after the swap.
set std_area 0.0
set macro_area 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  set twin [$db findMaster [string map {DFFHQN SDFH DFFLQN SDFL} [$master getName]]]
  if {$twin ne "NULL" && $twin ne $master} {
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$twin getHeight] / $um2}]
  }
}
set placed_area [expr {($std_area + $scan_growth) * (1.0 + $growth_after_scan)}]

# CORE SIZE
# core = (cells after scan x (1 + growth) + taps + macros) / utilization
# width = aspect x height. Taps depend on the core, so two rounds settle them.
set tap_master_db [$db findMaster $tap_master]
set tap_area [expr {[$tap_master_db getWidth] * [$tap_master_db getHeight] / $um2}]
set tap_total 0.0
for {set round 0} {$round < 2} {incr round} {
  set core_area [expr {($placed_area + $tap_total + $macro_area) / $target_utilization}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_width [expr {$aspect_ratio * $core_height}]
  set rows [expr {int($core_height / $row_height)}]
  set tap_total [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
}
foreach lib [$db getLibs] {
  set site_db [$lib findSite $site]
  if {$site_db ne "NULL"} {
    break
  }
}
set site_width [expr {[$site_db getWidth] / double($dbu)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($aspect_ratio * $core_height / $site_width) * $site_width}]
if {[llength $frozen_core] == 2} {
  puts [format "Core sized from the netlist: %.3f x %.3f um; the frozen outline is used" $core_width $core_height]
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "Cells %.1f um2, scan growth %.1f um2, macros %.1f um2, taps %.1f um2" \
  $std_area $scan_growth $macro_area $tap_total]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO ROW
# Channel widths share the free width of the row in proportion to the signal
# pins that face each channel.
proc find_macro {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro instance matches $name"
}

proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

set group_width {}
set group_pins {}
foreach group $macro_row {
  lassign $group label names side
  set width 0
  set pins 0
  foreach name $names {
    set inst [find_macro $block $name]
    set width [expr {max($width, [[$inst getMaster] getWidth] / double($dbu))}]
    incr pins [signal_pins $inst]
  }
  lappend group_width $width
  lappend group_pins $pins
}

set channel_pins {}
for {set index 0} {$index < [llength $macro_row] - 1} {incr index} {
  set pins 0
  if {[lindex $macro_row $index 2] eq "east"} {
    incr pins [lindex $group_pins $index]
  }
  if {[lindex $macro_row [expr {$index + 1}] 2] eq "west"} {
    incr pins [lindex $group_pins [expr {$index + 1}]]
  }
  lappend channel_pins $pins
}
set free_width [expr {$core_width - [tcl::mathop::+ {*}$group_width]}]
set all_channel_pins [tcl::mathop::+ {*}$channel_pins]

set x $core_margin_x
set y0 $core_margin_y
set macro_top {}
foreach group $macro_row width $group_width channel $channel_pins {
  lassign $group label names side
  set orientation [expr {$side eq "west" ? "R0" : "MY"}]
  set y $y0
  foreach name $names {
    set inst [find_macro $block $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set top [expr {$y + [[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$top + $stack_gap}]
  }
  lappend macro_top $top
  puts [format "%-5s x %8.3f  width %6.2f  pins facing %s" $label $x $width $side]
  if {$channel ne ""} {
    set x [expr {$x + $width + $free_width * $channel / $all_channel_pins}]
  }
}

# CHANNELS AND HALOS
# Each channel is blocked up to the taller neighbour plus the halo. Rows are
# cut around macros and channels, and a piece too short for a tap is dropped.
proc cut_rows_at {block x1 y1 x2 y2 min_width} {
  foreach row [$block getRows] {
    lassign [[$row getBBox] ll] row_x1 row_y1
    lassign [[$row getBBox] ur] row_x2 row_y2
    if {$row_y1 >= $y2 || $row_y2 <= $y1 || $row_x1 >= $x2 || $row_x2 <= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr {max(0, ($x1 - $row_x1) / $step)}]
    set right_x [expr {$row_x1 + max(0, ($x2 - $row_x1 + $step - 1) / $step) * $step}]
    set right_sites [expr {max(0, ($row_x2 - $right_x) / $step)}]
    odb::dbRow_destroy $row
    if {$left_sites * $step >= $min_width} {
      odb::dbRow_create $block ${name}_w $site $row_x1 $row_y1 $orient HORIZONTAL $left_sites $step
    }
    if {$right_sites * $step >= $min_width} {
      odb::dbRow_create $block ${name}_e $site $right_x $row_y1 $orient HORIZONTAL $right_sites $step
    }
  }
}

set halo [expr {round($macro_halo * $dbu)}]
set min_row [expr {round($row_min_width * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

for {set index 0} {$index < [llength $macro_row] - 1} {incr index} {
  set west [find_macro $block [lindex $macro_row $index 1 0]]
  set east [find_macro $block [lindex $macro_row [expr {$index + 1}] 1 0]]
  set x1 [[$west getBBox] xMax]
  set x2 [[$east getBBox] xMin]
  if {$x2 - $x1 < $dbu} {
    continue
  }
  set top [expr {max([lindex $macro_top $index], [lindex $macro_top [expr {$index + 1}]]) + $macro_halo}]
  create_blockage -region [list [expr {$x1 / double($dbu)}] $core_margin_y [expr {$x2 / double($dbu)}] $top]
  lappend keepouts [list $x1 [expr {round($core_margin_y * $dbu)}] $x2 [expr {round($top * $dbu)}]]
}

foreach keepout $keepouts {
  cut_rows_at $block {*}$keepout $min_row
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
# Bitstream on the west and decoded words on the east, both above the
# level-line stacks. Control, test and clock pins sit at the north centre.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set die_top [expr {$die_height}]
set north_count [llength [port_names $north_pins]]
set north_span [expr {$north_count * $north_pin_pitch}]
set north_left [expr {($die_width - $north_span) / 2}]
set north_right [expr {($die_width + $north_span) / 2}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:${side_pin_floor}-${die_top}
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:${side_pin_floor}-${die_top}
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:${north_left}-${north_right}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $results/1_floorplan.odb
