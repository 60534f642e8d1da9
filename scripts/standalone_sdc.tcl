# STANDALONE CONSTRAINTS OF ONE MODE AND CORNER
# Runs in OpenSTA from the repository's root, on the final netlist and the
# SPEF of one corner.
#
#   step write: sources the project's constraints of the mode, records every
#     constraint command that they run with its arguments resolved to names,
#     and writes them as plain SDC. Port budgets that the project counts from
#     the mean clock arrival (-reference_pin) become numbers: the reference
#     register's clock arrival at this corner, late for -max and early for
#     -min, is added to an input delay and taken from an output delay. Loops
#     and searches become commands on named pins. Each command keeps the
#     project's comments that lead up to it.
#   step check: reads the plain SDC with read_sdc, after checking that the
#     SPEF annotates every net of the netlist that has a load.
#
# The project's budgets count from the register nearest each clock's mean
# arrival. Several registers lie within hundredths of a picosecond of it,
# and which one is nearest depends on details of the library views, so the
# write step counts each budget from the register that the sign-off chose in
# this mode and corner, read from the sign-off's effective constraints
# (VIEW_REFERENCE_SDC).
#
# Both steps then list the worst paths for setup and hold, of the whole
# block, from its inputs, to its outputs and into each clock, which
# scripts/compare_standalone_sdc.py compares.
#
# Environment: PLATFORM_DIR, VIEW_STEP, VIEW_MODE, VIEW_CORNER, VIEW_SDC (the
# project's constraints of the mode), VIEW_NETLIST, VIEW_SPEF, VIEW_OUT (the
# plain SDC), VIEW_PATHS (how many worst paths each report lists) and, for
# the write step, VIEW_REFERENCE_SDC.

source flow/settings.tcl
source scripts/view_corners.tcl

set step $::env(VIEW_STEP)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set project_sdc [file normalize $::env(VIEW_SDC)]
set out $::env(VIEW_OUT)

foreach file [view_liberty_files $::env(PLATFORM_DIR) $corner] {
  read_liberty $file
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

namespace eval standalone {
  variable commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_propagated_clock set_timing_derate set_case_analysis set_disable_timing set_driving_cell set_load
    set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_max_transition set_max_capacitance set_max_fanout}
  # Each entry: file line command arguments.
  variable recorded {}
  variable object_commands {Port get_ports Pin get_pins Clock get_clocks LibertyCell get_lib_cells
    Instance get_cells Net get_nets}

  # The command runs as it would, and is recorded when the project's file calls it. OpenSTA reads
  # the calling command's text as a list, so the body avoids {*}.
  proc wrap {name} {
    rename ::$name ::standalone::original_$name
    proc ::$name {args} [format {
      set frame [info frame -1]
      if {[dict exists $frame file] && [dict get $frame file] eq $::project_sdc} {
        set args [::standalone::signoff_reference $args]
        lappend ::standalone::recorded [list [dict get $frame file] [dict get $frame line] %1$s $args]
      }
      uplevel 1 [linsert $args 0 ::standalone::original_%1$s]
    } $name]
  }

  proc object_type {value} {
    if {![llength $value]} {
      return ""
    }
    set types {}
    foreach item $value {
      if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> type]} {
        return ""
      }
      lappend types $type
    }
    set types [lsort -unique $types]
    if {[llength $types] != 1} {
      error "mixed objects in one argument: $types"
    }
    return [lindex $types 0]
  }

  # The arguments of a budget, with the reference register that the sign-off chose for its clock.
  proc signoff_reference {arguments} {
    set at [lsearch -exact $arguments -reference_pin]
    if {$at < 0} {
      return $arguments
    }
    set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
    if {[regexp {_p_Clock$} $clock]} {
      set clock [get_name $clock]
    }
    if {![dict exists $::signoff_references $clock]} {
      error "the sign-off's constraints give no reference register for $clock"
    }
    set name [dict get $::signoff_references $clock]
    set pins [lmap pin [get_pins -quiet $name] {expr {[get_full_name $pin] eq $name ? $pin : [continue]}}]
    if {[llength $pins] != 1} {
      error "the sign-off's reference register $name is not a pin of the netlist"
    }
    lreplace $arguments $at+1 $at+1 [lindex $pins 0]
  }

  proc same_set {objects all} {
    expr {[lsort $objects] eq [lsort $all]}
  }

  # An argument as SDC text: numbers and flags stay, objects become a search by name.
  proc render {value} {
    variable object_commands
    set type [object_type $value]
    if {$type eq ""} {
      if {[regexp {^[-A-Za-z0-9_.+]+$} $value]} {
        return $value
      }
      return "{$value}"
    }
    if {![dict exists $object_commands $type]} {
      error "no SDC search for objects of type $type"
    }
    if {$type eq "Port" && [same_set $value [all_inputs]]} {
      return {[all_inputs]}
    }
    if {$type eq "Port" && [same_set $value [all_outputs]]} {
      return {[all_outputs]}
    }
    if {$type eq "Clock" && [same_set $value [all_clocks]]} {
      return {[all_clocks]}
    }
    set names {}
    foreach item $value {
      switch $type {
        Pin - Instance - Net { lappend names [get_full_name $item] }
        LibertyCell { lappend names */[get_name $item] }
        default { lappend names [get_name $item] }
      }
    }
    set names [lsort -dictionary $names]
    foreach name $names {
      if {[string match {*[\{\}]*} $name]} {
        error "a name with a brace: $name"
      }
    }
    set lines {}
    for {set at 0} {$at < [llength $names]} {incr at 8} {
      lappend lines [join [lrange $names $at [expr {$at + 7}]] " "]
    }
    return "\[[dict get $object_commands $type] {[join $lines " \\\n    "]}\]"
  }
}

# Words: pin, max or min. The pin's rising clock arrival (ps), from
# report_arrival's line "(CLOCK ^) r EARLY:LATE f EARLY:LATE".
proc standalone_arrival {pin delay} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) f} $line -> clock early late]} {
      lappend found [expr {$delay eq "max" ? $late : $early}]
    }
  }
  if {[llength $found] != 1} {
    error "no single rising clock arrival at [get_full_name $pin]: $text"
  }
  return [lindex $found 0]
}

# Words: set name, max or min, count, path options. The set's worst paths, one line each.
proc standalone_paths {name delay count options} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack {*}$options]
  set index 0
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set from [get_property $end startpoint]
    set to [get_property $end endpoint]
    puts [format "path %s %s %d %s %s %.3f" $name $delay $index [get_full_name $from] [get_full_name $to] \
      [get_property $end slack]]
    incr index
  }
  puts "paths $name $delay $index"
}

# The worst paths of the block and those that end at each clock's registers,
# and the worst path to each endpoint reached from an input and to each output.
proc standalone_report {} {
  set count $::env(VIEW_PATHS)
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_property $clock sources]
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {$port ni $clock_ports} {
      lappend data_inputs $port
    }
  }
  foreach delay {max min} {
    standalone_paths all $delay $count {}
    standalone_paths inputs $delay 100000 [list -from $data_inputs]
    standalone_paths outputs $delay 100000 [list -to [all_outputs]]
    foreach clock [all_clocks] {
      standalone_paths [get_name $clock] $delay $count [list -to $clock]
    }
  }
}

# The SPEF must annotate every net that has a load. Outputs that drive nothing
# (unused adder outputs, unread input ports) have no wire and no parasitics.
proc standalone_check_spef {} {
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
    if {$net ne ""} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
        error "the SPEF leaves out $name, which drives [llength $loads] pins"
      }
    }
    incr unloaded
  }
  puts "spef: every driver with a load annotated, $unloaded without a load"
}

if {$step eq "check"} {
  standalone_check_spef
  puts "=== reading $out"
  read_sdc $out
  puts "=== read"
  standalone_report
  exit 0
}

if {$step ne "write"} {
  error "VIEW_STEP is write or check, not $step"
}

# REFERENCE REGISTERS
set signoff_references [dict create]
set handle [open $::env(VIEW_REFERENCE_SDC)]
foreach line [split [read $handle] "\n"] {
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    error "a budget of the sign-off's constraints without its clock: $line"
  }
  if {[dict exists $signoff_references $clock] && [dict get $signoff_references $clock] ne $pin} {
    error "the sign-off's constraints count $clock from two registers"
  }
  dict set signoff_references $clock $pin
}
close $handle
if {![dict size $signoff_references]} {
  error "no reference register in $::env(VIEW_REFERENCE_SDC)"
}
dict for {clock pin} $signoff_references {
  puts "reference $clock: $pin (the sign-off's)"
}

foreach command $standalone::commands {
  standalone::wrap $command
}
puts "=== sourcing $project_sdc"
source $project_sdc
puts "=== sourced"
# The final netlist has its clock tree, so the clocks are propagated, as the sign-off times them.
set_propagated_clock [all_clocks]

# The project's file, for the comments above each command.
set handle [open $project_sdc]
set source_lines [split [read $handle] "\n"]
close $handle

# Words: first and last line number (from 1). The comment lines among them.
proc standalone_comments {first last} {
  set comment {}
  for {set at [expr {$first - 1}]} {$at < $last} {incr at} {
    set text [string trim [lindex $::source_lines $at]]
    if {[string match "#*" $text]} {
      lappend comment $text
    }
  }
  return $comment
}

# Words: line number (from 1). The comment lines right above it.
proc standalone_comment_above {line} {
  set comment {}
  for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
    set text [string trim [lindex $::source_lines $at]]
    if {![string match "#*" $text]} {
      break
    }
    set comment [linsert $comment 0 $text]
  }
  return $comment
}

set budgets {}
set sdc {}
lappend sdc "# Constraints of skopelos_ed in mode $mode, at the $corner corner, in ps and fF."
lappend sdc "# Generated by scripts/standalone_sdc.tcl from the project's constraints of the mode, timed on the"
lappend sdc "# final netlist and its $corner SPEF; do not edit. Plain SDC: it sources nothing and searches nothing."
lappend sdc "# Port budgets count from each clock's mean arrival at the registers, which the project's"
lappend sdc "# constraints measure on the built tree; here that arrival at this corner is a number, added to each"
lappend sdc "# input delay and taken from each output delay (late arrival for -max, early for -min)."
lappend sdc "#"
lappend sdc "# Clock insertion delay at $corner (ps): mean arrival at the rising-edge registers, and the reference"
lappend sdc "# register's early and late arrival that the budgets below count from."
# The reference register of each clock, from the budgets that the project's file set.
set references {}
foreach entry $standalone::recorded {
  set arguments [lindex $entry 3]
  set at [lsearch -exact $arguments -reference_pin]
  set clock_at [lsearch -exact $arguments -clock]
  if {$at >= 0 && $clock_at >= 0} {
    set clock [lindex $arguments $clock_at+1]
    if {[regexp {_p_Clock$} $clock]} {
      set clock [get_name $clock]
    }
    dict set references $clock [lindex $arguments $at+1]
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $references $name]} {
    lappend sdc "#   $name: no port budget counts from it"
    continue
  }
  set reference [dict get $references $name]
  lappend sdc [format "#   %-5s mean %8.3f  reference %s early %8.3f late %8.3f" $name \
    [mean_clock_arrival $name] [get_full_name $reference] [standalone_arrival $reference min] \
    [standalone_arrival $reference max]]
}
lappend sdc ""

# Each command keeps the project's comments that stand between it and the command before it, or,
# where a loop runs a command again, the comment right above it.
set last_line 0
foreach entry $standalone::recorded {
  lassign $entry file line command arguments
  if {$line > $last_line} {
    set comment [standalone_comments [expr {$last_line + 1}] [expr {$line - 1}]]
  } elseif {$line < $last_line} {
    set comment [standalone_comment_above $line]
  } else {
    set comment {}
  }
  if {[llength $comment]} {
    lappend sdc "" {*}$comment
  }
  set last_line $line
  # Port budgets: take the reference pin out and fold its arrival into the value.
  set reference ""
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    set reference [lindex $arguments $at+1]
    set arguments [lreplace $arguments $at $at+1]
  }
  if {$reference ne ""} {
    set delays [lmap flag {-max -min} {expr {$flag in $arguments ? [string range $flag 1 end] : [continue]}}]
    if {[llength $delays] != 1} {
      error "line $line: a budget against a reference pin needs one of -max and -min"
    }
    set delay [lindex $delays 0]
    # The value is the one plain number among the arguments.
    set values [lsearch -all -regexp $arguments {^-?[0-9.]+$}]
    if {[llength $values] != 1} {
      error "line $line: no single delay value in $arguments"
    }
    set value_at [lindex $values 0]
    set arrival [standalone_arrival $reference $delay]
    set value [lindex $arguments $value_at]
    if {$command eq "set_input_delay"} {
      set new [expr {$value + $arrival}]
      set sign +
    } elseif {$command eq "set_output_delay"} {
      set new [expr {$value - $arrival}]
      set sign -
    } else {
      error "line $line: -reference_pin on $command"
    }
    set arguments [lreplace $arguments $value_at $value_at [format %.3f $new]]
    lappend sdc [format "# %s %s %.3f (%s arrival at %s)" $value $sign $arrival \
      [expr {$delay eq "max" ? "late" : "early"}] [get_full_name $reference]]
    if {$delay eq "max"} {
      lappend budgets [list $command [lindex $arguments [lsearch -exact $arguments -clock]+1] \
        [lindex $arguments end] $arrival]
    }
  }
  lappend sdc "$command [join [lmap argument $arguments {standalone::render $argument}] " "]"
}

# LATENCY-FREE BOUNDS AT OUTPUT BUDGETS
# Under a bound set with -ignore_clock_latency, OpenSTA drops the reference
# register's arrival from an output budget but keeps it in an input budget.
# The plain output budgets carry that arrival as a number, which the bound
# would then count, so each such bound that times a path to a budgeted
# output is repeated for those outputs with the arrival taken back out.

# Words: -from or -to value, clock name, budgeted ports. The ports that the value covers.
proc standalone_covered {value clock ports} {
  if {$value eq ""} {
    return $ports
  }
  switch [standalone::object_type $value] {
    Clock {
      return [expr {$clock in [lmap item $value {get_name $item}] ? $ports : {}}]
    }
    Port {
      return [lmap port $ports {expr {$port in $value ? $port : [continue]}}]
    }
    default {
      error "a bound -from or -to [standalone::object_type $value], which the budgets can't be matched to"
    }
  }
}

proc standalone_option {arguments name} {
  set at [lsearch -exact $arguments $name]
  return [expr {$at >= 0 ? [lindex $arguments $at+1] : ""}]
}

set corrections {}
foreach entry $standalone::recorded {
  lassign $entry file line command arguments
  if {$command ne "set_max_delay" || "-ignore_clock_latency" ni $arguments} {
    continue
  }
  set from [standalone_option $arguments -from]
  set to [standalone_option $arguments -to]
  set values [lsearch -all -inline -regexp $arguments {^-?[0-9.]+$}]
  if {[llength $values] != 1 || [standalone_option $arguments -through] ne ""} {
    error "line $line: a bound that the budgets can't be matched to: $arguments"
  }
  foreach budget $budgets {
    lassign $budget kind clock ports arrival
    if {$kind ne "set_output_delay"} {
      continue
    }
    set ports [standalone_covered $to $clock $ports]
    set bound [expr {[lindex $values 0] - $arrival}]
    set path_from [expr {$from eq "" ? {} : [list -from $from]}]
    set path_to [list -to $ports]
    if {![llength $ports] || ![llength [find_timing_paths -path_delay max {*}$path_from {*}$path_to]]} {
      continue
    }
    lappend corrections [format "# %s - %.3f (the %s arrival in these outputs' budgets)" [lindex $values 0] \
      $arrival $clock]
    lappend corrections "set_max_delay -ignore_clock_latency [format %.3f $bound] [join [lmap argument \
      [concat $path_from $path_to] {standalone::render $argument}] " "]"
  }
}
if {[llength $corrections]} {
  lappend sdc "" "# LATENCY-FREE BOUNDS AT OUTPUT BUDGETS" \
    "# A bound with -ignore_clock_latency counts an output's budget without the clock arrival that the" \
    "# output budgets above carry, so each such bound that times a path to a budgeted output is repeated" \
    "# for those outputs with that arrival taken back out." {*}$corrections
}

lappend sdc "" "# The final netlist has its clock tree, so the clocks are propagated." "set_propagated_clock \[all_clocks\]"

set handle [open $out w]
puts $handle [join $sdc "\n"]
close $handle
puts "=== wrote $out, [llength $standalone::recorded] commands"
standalone_report
