source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set_thread_count $threads
read_db $results/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# FIRST PLACEMENT
# A quick placement by wire length gives the flops the places by which the
# chains are ordered. The placement stage starts again from these places.
global_placement -density $place_density

# CLOCK OF EACH SCAN FLOP
# The clock pin's net is followed back through buffers, inverters and clock
# gates to a port. The edge is the flop's own, turned by each inverter.
proc clock_of {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    if {[string match *INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  set source [clock_of [$inst findITerm CLK]]
  if {$source eq ""} {
    error "no clock port found for the scan flop [$inst getName]"
  }
  lassign $source clock inverted
  set falling [expr {[string match SDFL* $master] ^ $inverted}]
  set domain $clock:[expr {$falling ? "fall" : "rise"}]
  if {[lsearch -exact $scan_domain_order $domain] < 0} {
    error "the scan flop [$inst getName] is clocked by $domain, which has no place in scan_domain_order"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $domain]
}
set flop_count [llength $flops]
puts "Scan flops found: $flop_count"

# ORDER BY LOCATION
# The flops are split into bands of equal count by height and walked east
# and west in turn. The chip-wide walk in half as many bands as chains is cut
# into chains of equal count, and each chain is walked again in bands about
# as tall as its flops are apart along the walk.
proc snake {items bands} {
  set items [lsort -integer -index 2 $items]
  set count [llength $items]
  set walk {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set order [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    lappend walk {*}[lsort -integer -index 1 $order [lrange $items $first $last]]
  }
  return $walk
}

set walk [snake $flops [expr {max(1, $scan_chains / 2)}]]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $walk [expr {$chain * $flop_count / $scan_chains}] \
    [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]
  set xs [lsort -integer [lmap item $members {lindex $item 1}]]
  set ys [lsort -integer [lmap item $members {lindex $item 2}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set bands [expr {max(1, round(sqrt([llength $members] * $height / (3.0 * $width))))}]
  set members [snake $members $bands]

  # Domains follow each other in a fixed order, so a chain changes clock as
  # seldom as it can and a falling-edge flop heads its chain.
  set ordered {}
  foreach domain $scan_domain_order {
    foreach item $members {
      if {[lindex $item 3] eq $domain} {
        lappend ordered $item
      }
    }
  }

  # A synchronizer's first stage must feed nothing but its second stage and
  # the next scan input, so it must not end a chain or the run of its clock,
  # where the scan_out gate or a lockup latch would read it. Such a flop
  # changes places with the nearest flop of the same domain before it.
  set last [expr {[llength $ordered] - 1}]
  for {set position 0} {$position <= $last} {incr position} {
    set domain [lindex $ordered $position 3]
    if {$position < $last && [lindex $ordered [expr {$position + 1}] 3] eq $domain} {
      continue
    }
    set index $position
    while {$index >= 0 && [lindex $ordered $index 3] eq $domain
           && [string match $sync_first_stage [[lindex $ordered $index 0] getName]]} {
      incr index -1
    }
    if {$index < 0 || [lindex $ordered $index 3] ne $domain} {
      error "the run of $domain in chain $chain holds only synchronizer first stages"
    }
    set end [lindex $ordered $index]
    lset ordered $index [lindex $ordered $position]
    lset ordered $position $end
  }
  lappend chains $ordered
}

# STITCH
# SDFHx1 has only QN, so every flop inverts the chain. A lockup latch follows
# the last flop of a clock, on that flop's clock net: DLLx1 after a rising
# edge, DHLx1 after a falling one, so the next clock captures the old bit.
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set scan_out_gate AND2x2_ASAP7_75t_R
set lockups 0
set gates {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "the design has no port scan_in\[$chain\]"
  }
  set previous_net [$port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous_net
  }
  set previous_clock ""
  set previous_inst ""
  set position 0
  foreach item [lindex $chains $chain] {
    lassign $item inst x y domain
    lassign [split $domain :] clock edge
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch_master [$db findMaster [expr {$previous_edge eq "rise" ? $lockup_master : $lockup_master_fall}]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$position"]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $block [$inst findITerm QN] "scan_chain_${chain}_$position"]
    set previous_clock $clock
    set previous_edge $edge
    set previous_inst $inst
    incr position
  }

  # The last flops of most chains have no reset, so scan_out is the AND of
  # the chain and scan_en, 0 in functional mode.
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous_net
  # The net takes another name than the gate, since a written netlist that
  # gives an instance and a wire one name cannot be read back.
  set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gate_net
  $gate setLocation {*}[$previous_inst getLocation]
  $gate setPlacementStatus PLACED
  lappend gates $gate

  # scan_out was tied low until now: its tie cell goes once it drives nothing.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "the design has no port scan_out\[$chain\]"
  }
  set tied_net [$port getNet]
  $port disconnect
  $port connect $gate_net
  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied_net
    }
  }
}

# SCAN ENABLE TREE
# Every SE pin and every scan_out gate hangs on scan_en. The pins are grouped
# by place, a buffer at the middle of each group drives it, and the buffers
# are grouped again until one buffer is left, which is the port's buffer.
# Leaves get the first master, the levels above the second. Repair may
# resize and buffer the tree's nets later, since none has more loads than
# the fanout limit.
foreach gate $gates {
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
}

proc buffer_tree {block net fanout leaf_master upper_master prefix} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set level 0
  set buffers 0
  while {[llength $sinks] > 1} {
    set master [expr {$level == 0 ? $leaf_master : $upper_master}]
    set bands [expr {max(1, round(sqrt([llength $sinks] / (1.5 * $fanout))))}]
    set ordered [snake $sinks $bands]
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set name ${prefix}_${level}_[llength $next]
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $output
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $net
      lappend next [list $input $x $y]
      incr buffers
    }
    set sinks $next
    incr level
  }
  puts "Buffer tree on [$net getName]: $buffers buffers in $level levels"
}

lassign $scan_en_buffers leaf_buffer upper_buffer
set scan_en_net [[$block findBTerm scan_en] getNet]
buffer_tree $block $scan_en_net $max_fanout \
  [$db findMaster $leaf_buffer] [$db findMaster $upper_buffer] scan_en_tree
global_connect

set lengths [lmap chain $chains {llength $chain}]
puts "Scan chains: $scan_chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches, [llength $gates] scan_out gates"

write_db $results/4_scan_stitch.odb
