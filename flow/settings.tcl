set design skopelos_ed

# LIBRARIES
set vt_tags {R L SL}
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
# The kit's fractional drives, flops without a scan twin and the DC clock gates
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICGx*DC_*}
# Every stage sets this thread count itself, whatever the tool was started
# with, since the placement and routing results change with the count.
set threads 8

# FLOORPLAN
set target_utilization 0.56
set utilization_tolerance 0.02         ;# checked on the placed design
set aspect_ratio 1.5                   ;# core and die width over height

# Placement grows the cells after the scan swap by 6% on a netlist that
# nearly meets the clock (10% on those that missed it by 300 ps), and the
# tree and hold buffers add a few points more. The core is sized for the
# cells after all of these, so the placed design sits a point or two under
# the target.
set growth_after_scan 0.08

# The core's width and height in um at RTL freeze, a whole number of sites
# and rows. Empty while the core follows the netlist.
set frozen_core {283.932 189.270}

# The margins are 8 rows high (2.16 um, a multiple of both the row and the M4
# pitch) and 1.5 times that wide, so die and core keep the same aspect ratio.
set core_margin_y 2.16
set core_margin_x 3.24

set site asap7sc7p5t
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25                    ;# the kit allows 30 um from a tap
set row_min_width 14                   ;# shorter rows beside macros get no tap
set macro_halo 2.16                    ;# 8 rows, as the core margin
set stack_gap 0.192                    ;# 4 M4 tracks between the macros of a stack

# Macro row along the south edge, west to east, with the side on which each
# macro's pins face its channel. A stack is two macros one above the other.
set macro_row {
  {Ls0 {u_line0_0 u_line1_0} east}
  {M0  {u_mode_0}            east}
  {C2_0 {u_cdf_s2_0}         west}
  {C1_0 {u_cdf_s1_0}         east}
  {C1_1 {u_cdf_s1_1}         west}
  {C2_1 {u_cdf_s2_1}         east}
  {M1  {u_mode_1}            west}
  {Ls1 {u_line0_1 u_line1_1} west}
}

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pins {s_axis_*}
set east_pins {dec_*}
set north_pins {clk rst_n pclk presetn psel penable pwrite paddr* pwdata* pstrb* prdata* pready pslverr tck trst_n tms tdi tdo scan_en test_mode scan_in* scan_out*}
set side_pin_floor 90                  ;# clears the level-line stacks and their halo
set north_pin_pitch 0.384              ;# 8 M5 tracks a pin

# POWER GRID
set rail_width 0.018
# M5 and M6 straps follow the platform's grid, every 20 rows.
set m5_strap {0.12 0.072 5.4 0.300}    ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 10.8}              ;# width, pitch of two M6 straps
set bump_pitch 50.0
set top_strap_width 1.6                ;# M8 and M9, wide against M9's 0.4 ohm a square
set macro_strap {0.12 2.7}             ;# M5 width and pitch (10 rows) over each macro
set line_master fakeram_256x64
set line_macro_strap {0.216 2.7}       ;# M5, the next width in the layer's table
set line_macro_m7_strap {0.544 5.4}    ;# M7 width and pitch
# Default via arrays between M6 and M7 break the deck's V6 spacing (45 nm),
# and those between M8 and M9 fail the GDS check, so their cuts are spread.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set max_signal_layer M7

# SCAN
set scan_chains 16
set scan_balance 0.02
set lockup_master DLLx1_ASAP7_75t_R        ;# after a rising-edge flop
set lockup_master_fall DHLx1_ASAP7_75t_R   ;# after a falling-edge flop
set scan_domain_order {tck:fall tck:rise pclk:rise clk:rise}
set sync_first_stage {*.meta*}
set scan_en_buffers {BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R}  ;# leaves, levels above

# PLACEMENT
# Densities of 0.55 and 0.72 were tried on the same netlist: the first lost
# 14 ps, the second left 41 cell edges over the global routing capacity
# against 25 and gained 4 ps.
set place_density 0.62
set max_fanout 24                      ;# also the scan_en tree
set slow_corner_libs SS
