# CORNERS
# Setup is judged at SS and hold at FF. The macros have a typical view only,
# which both corners read.
set corner_libraries {
  slow SS {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  fast FF {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
}

proc read_corner_libraries {} {
  set liberty_dir $::env(PLATFORM_DIR)/lib/NLDM
  define_corners {*}[lmap {corner tag groups} $::corner_libraries {set corner}]
  set ::corner_files {}
  foreach {corner tag groups} $::corner_libraries {
    foreach vt $::vt_tags {
      set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
      foreach {group stamp} $groups {
        set name asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_$stamp.lib
        if {[file exists $liberty_dir/$name.gz]} {
          append name .gz
        }
        read_liberty -corner $corner $liberty_dir/$name
        dict lappend ::corner_files $corner $liberty_dir/$name
      }
    }
    foreach master $::macro_masters {
      read_liberty -corner $corner $liberty_dir/$master.lib
      dict lappend ::corner_files $corner $liberty_dir/$master.lib
    }
  }
}

# MODES
# Repairs see every mode at both corners, so hold in scan shift and BIST is
# mended with the functional paths. The first mode owns the corners' scenes.
set timing_modes {
  func constraints/func.sdc
  shift constraints/shift.sdc
  bist constraints/bist.sdc
}

proc read_mode_constraints {} {
  foreach {mode sdc} $::timing_modes {
    read_sdc -mode $mode $sdc
  }
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach {mode sdc} [lrange $::timing_modes 2 end] {
    foreach corner [dict keys $::corner_files] {
      if {"${mode}_$corner" ni $scenes} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_files $corner]
      }
    }
  }
  foreach {mode sdc} $::timing_modes {
    set_mode $mode
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::timing_modes 0]
}

proc timing_scenes {} {
  lmap scene [sta::scenes] {$scene name}
}

# PORTS
set port_buffer BUFx4_ASAP7_75t_R

# CLOCK TREE
# The tree is built in LVT. Clock wires are estimated on M5, which is where
# the trunks are routed, instead of the platform's average of lower layers.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 50                  ;# ps, carried by the loop margin
set clock_sink_cluster 24
set clock_sink_diameter 40             ;# um

# The macro row's clock pins join the register tree after it is built, each
# through a buffer of its own. The loop macros' buffers are then fed from the
# point of the tree that balances the two halves of the state loop.
set macro_clock_pin clk
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_reach 40                ;# um from the pin to the point of the tree that feeds it
set macro_clock_trials 4                ;# points tried for each macro besides its first feed

# TIMING REPAIR
set setup_margin 0
set hold_margin 10                     ;# ps at FF, for the routed wires to come
set eco_hold_margin 0                  ;# ps, on the sign-off parasitics themselves
set eco_setup_margin 10                ;# ps, so setup closes with room at sign-off

# Each repair trades area against slack at a fixed rate. At the default (1.2)
# the repairs on the state loop stop with most of the core's free area
# unused. With the balanced macro clocks, 20 ended the clock tree stage at
# +3.3 ps and global routing at +2.0 ps, where the default gave -16.6 and
# -11.3 ps for 1.7% less cell area.
set repair_area_per_period 20          ;# percent of area for 1% of the period

# Slew and load are repaired with room to spare. Without it, routed wires
# gave slews of up to 334 ps against the 320 ps limit that the global routes
# had met.
set slew_margin 10                     ;# percent
set cap_margin 10                      ;# percent

# GLOBAL ROUTE
# Resources kept back by layer, so that detailed routing has room for pin
# access on the lower layers.
set route_adjustment {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.1 M7 0.1}

# DETAILED ROUTE
set route_seed 0

# FINISH
# Fill comes in each Vt flavour, since a gap takes the implant of its row
# neighbours.
set fill_cells {}
foreach vt $vt_tags {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
