# FLAT TIMING OF THE HAND-OFF VIEWS, ONE MODE AND CORNER
# Runs in OpenSTA from the repository's root. Reads the hand-off netlist, the
# hand-off SPEF of the corner and the standalone constraints of the mode and
# corner, as the level above would read them, and prints the worst setup and
# hold path of the whole block, which scripts/compare_handoff_timing.py
# compares with the sign-off's figures.
#
# The SPEF must name only nets and pins of the netlist: read_spef runs between
# markers, and the compare script fails on any warning or error between them.
# Every net with a load must be annotated in full. The constraints are read
# between markers too.
#
# Environment: PLATFORM_DIR, VIEW_CORNER (slow, typical or fast), VIEW_NETLIST,
# VIEW_SPEF, VIEW_SDC (the standalone constraints of the mode and corner).

source flow/settings.tcl
source scripts/view_corners.tcl

set corner $::env(VIEW_CORNER)
foreach file [view_liberty_files $::env(PLATFORM_DIR) $corner] {
  read_liberty $file
}
# The slacks below are in the libraries' time unit, which must be ps.
report_units
read_verilog $::env(VIEW_NETLIST)
link_design $design
puts "=== reading spef $::env(VIEW_SPEF)"
read_spef $::env(VIEW_SPEF)
puts "=== read spef"

# Every net with a load annotated in full. Drivers without a load (unused
# outputs of adders, unread input ports) have no wire and no parasitics.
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

puts "=== reading sdc $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
puts "=== read sdc"

# The worst path of the block for setup (max) and hold (min), over every path
# group: register and macro inputs, outputs, recovery and removal.
foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $delay path in the block"
  }
  set end [lindex $ends 0]
  puts [format "worst %s %.4f %s %s" $delay [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  # The same figure from the timer's own worst slack, which must agree.
  puts [format "worst_slack %s %.4f" $delay [worst_slack -$delay]]
}
puts "=== done"
