lassign $argv source_dir out_dir build
if {$source_dir eq "" || $out_dir eq "" || $build ni {netlist units}} {
  error "usage: gatesyn tools/synth.tcl SOURCE_DIR OUT_DIR netlist|units"
}
set_thread_count 4

# LIBRARIES
# Slow corner. All three Vt flavours are offered and synthesis mixes them by timing and leakage.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Macro views come last because the first library sets the units (ps, fF).
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x64.lib

# CELLS
# Every flop must have a scan twin, so only DFFHQNx1 (SDFHx1) and DFFLQNx1 (SDFLx1) are mapped, besides
# the asynchronously reset DFFASRHQNx1 of the TAP and the reset synchronizers. Scan flops and latches come
# only from scan insertion, and no clock gate is inferred, so the RTL's ICGx1 stays the only one in use.
# The platform's fractional-drive cells stay out.
set_dont_use {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQx4* DFFLQNx2* DFFLQNx3* SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use ICGx1_ASAP7_75t_R

# REGISTERS
# Registers keep their RTL names and store their RTL value, for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# The netlist build optimises across the units' borders and still groups most cells into their units. The
# units build keeps the plan's units apart, each built in place with the timing of the whole design, so
# its counts by unit are exact. The borders cost timing on the decode loop, so that netlist is not used.
# The reset synchronizers keep their borders, so that their test-mode bypass, kit cells instantiated in
# the RTL, stays after the second flop and no register's next-state logic absorbs it. The two-flop synchronizers hold no logic to
# absorb, and keeping their borders as well cost 2,000 cells and 19 ps of placed slack in one build.
if {$build eq "netlist"} {
  set_keep_hierarchy -all -across ed_reset_sync*
} else {
  set units {ed_stream_in ed_output ed_range_decoder ed_syntax_sequencer ed_bit_window ed_cdf_store
    ed_level_map ed_context_model ed_apb_regs ed_tap ed_mbist ed_reset_sync ed_sync
    ed_sram_256x128 ed_sram_64x256 ed_sram_256x64}

  # Given as patterns, so a unit that the top does not instantiate yet only warns.
  set_keep_hierarchy -in_place [lmap unit $units {string cat $unit *}]
}

# RESETS
set_reset_inputs {rst_n presetn trst_n}

# SOURCES
set sources [list $source_dir/rtl/ed_pkg.sv]
foreach file [lsort [glob $source_dir/rtl/*.sv]] {
  if {[file tail $file] ne "ed_pkg.sv"} {
    lappend sources $file
  }
}
read_slang -top skopelos_ed {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $source_dir/constraints/func.sdc

# Kit cells that the RTL instantiates stay as they are: the clock gates, also those whose enable is
# constant in this build, and the reset synchronizers' bypass multiplexers.
set kit_cells 0
foreach cell [get_cells -hierarchical *] {
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    set_dont_touch $cell
    incr kit_cells
  }
}
puts "kit cells kept as instantiated: $kit_cells"

# SYNTHESIS
file mkdir $out_dir

# Maximum effort. At one commit of the full design the worst setup slack was -750 ps at medium, -455 at
# high and -182 at max, for 5% more cells than high and 27% SLVT, in under four minutes.
if {$build eq "netlist"} {
  synthesize -effort max -stages $out_dir/stages
} else {
  synthesize -effort max
}

# NETLIST
write_netlist -flat -paths $out_dir/skopelos_ed.v
write_register_record -flat $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 4 > $out_dir/timing.txt
report_checks -path_count 200 -format end >> $out_dir/timing.txt
report_check_types > $out_dir/design_rules.txt

# cells, registers and area by unit, the ten macros apart and each sequencer by its parts
proc unit_of {name} {
  set unit top
  regexp {^(u_sequencer_[0-9]+[./]u_[^./]+|u_[^./]+)[./]} $name -> unit
  return $unit
}

array set unit_cells {}
array set unit_registers {}
array set unit_area {}
array set vt_cells {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set unit [unit_of [get_full_name $cell]]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    set unit macros
  }
  incr unit_cells($unit)
  set unit_area($unit) [expr {[get_property $cell area] + ([info exists unit_area($unit)] ? $unit_area($unit) : 0.0)}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    incr vt_cells($vt)
  }
}
foreach cell [all_registers -cells] {
  if {[string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  incr unit_registers([unit_of [get_full_name $cell]])
}

set table [open $out_dir/units.txt w]
puts $table [format "%-30s %8s %10s %12s" unit cells registers "area (um2)"]
set total_cells 0
set total_registers 0
set total_area 0.0
foreach unit [lsort [array names unit_cells]] {
  set registers [expr {[info exists unit_registers($unit)] ? $unit_registers($unit) : 0}]
  puts $table [format "%-30s %8d %10d %12.1f" $unit $unit_cells($unit) $registers $unit_area($unit)]
  incr total_cells $unit_cells($unit)
  incr total_registers $registers
  set total_area [expr {$total_area + $unit_area($unit)}]
}
puts $table [format "%-30s %8d %10d %12.1f" total $total_cells $total_registers $total_area]
puts $table ""
set standard_cells [expr {$vt_cells(R) + $vt_cells(L) + $vt_cells(SL)}]
foreach {vt label} {R RVT L LVT SL SLVT} {
  puts $table [format "%-5s %8d cells %6.1f%%" $label $vt_cells($vt) [expr {100.0 * $vt_cells($vt) / max(1, $standard_cells)}]]
}
close $table

# The specification allows at most 32% of the standard cells in SLVT.
set slvt_share [expr {100.0 * $vt_cells(SL) / max(1, $standard_cells)}]
if {$slvt_share > 32.0} {
  error [format "SLVT holds %.1f%% of the cells, above the limit of 32%%" $slvt_share]
}
