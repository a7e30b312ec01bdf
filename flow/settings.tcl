# Layout settings

# Design
set design svc
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
# Run-time copies of the SRAM LEFs, with antenna gate areas
set sram_lef_dir [expr {[info exists ::env(SRAM_LEF_DIR)] ? $::env(SRAM_LEF_DIR) : "$sram_dir/lef"}]
set results $::env(RESULTS)
set site unithd
set delay_master sky130_sram_2kbyte_1rw1r_32x512_8
set coef_master sky130_sram_1kbyte_1rw1r_32x256_8

# Floorplan: outline
# The side and the notch width are those that the frozen netlist gave: 44% of the free area
# needed S of about 1,835 um with the planned notch, below the macro row's floor, so the notch
# was widened to 0.28 S^2 at its planned height.
set die_side 1873.0
set notch_width [expr {0.28 / 0.48}]
set notch_height 0.48
set notch_area_max 0.28
set core_margin_x 2.76
# Notch of the frozen outline, width and height in um, which both revisions keep, and the corner
# of the square that it takes (northwest or southwest)
set notch_frozen {1092.96 899.24}
set notch_corner northwest
set core_margin_y 2.72

# Floorplan: utilization over the free area of the L core
# Timing-driven placement adds about 8% of cell area, and the tree and repair about 4% more.
set utilization 0.44
set growth 0.12

# Floorplan: macros
set halo 15.0
set east_keepout 60.0
set west_gap 15.0
# Rows under the delay macros for their port-1 ties; an area of rows under 14 um loses its taps
set tie_rows 6
# Edge along which the delay row runs: south, north, or notch (the notch's inner horizontal edge)
set delay_row south
set delay_channel 55.0
set channel_min 40.0
set pair_gap 30.0
set coef_channel 60.0
set mouth_depth 40.0
set mouth_reach 20.0
set tap_row_min 14.0
# Length in um of the coefficient channel's west end that has no rows; 0 keeps every row
set dead_end_cut 0

# Floorplan: pins
set pin_file [file join [file dirname [info script]] svc.pins]
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_group_gap 2
set pin_tracks_min 2
set pin_tracks_max 6

# Later revision: strip along the east edge, as a share of the free area
set strip_share 0.07

# Power grid
set rail_width 0.48
set met4_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
# Chip grid on met5: a VDD and a VSS strap every pitch, half a pitch apart
set met5_width 1.6
set met5_pitch 27.0

# Routing
set min_routing_layer met1
set max_routing_layer met4
set min_clock_layer met3

# Placement
set place_density 0.65
set timing_driven 1
set routability_driven 0
# Overflow at or under which timing-driven placement keeps its buffers and sizes; empty keeps the
# placer's default
set place_keep_resize {}

# Scan
set scan_chains 16
set scan_clock fabric_clk
# First stages of svc_sync and svc_reset_sync
set scan_tail_exclude {*.stage1*}
set scan_out_buffer sky130_fd_sc_hd__buf_2

# Clock tree
# Sign-off holds the port registers near the trees' mean arrival, so the skew is bounded. The tree
# builder keeps part of the limit back for legalizing and routing.
set clock_max_skew 0.10
# Wire capacitance of the trunk layers (pF/um) while the trees are built and balanced. The platform
# prices met4 at 0.69 of met3, but the routed clock nets of the base extract at 1.99e-4 on met3 and
# 1.94e-4 on met4 at ss (0.97 of met3 at every corner), so branches with long met4 trunks came out
# up to 0.3 ns late.
set clock_layer_capacitance {met3 1.99e-4 met4 1.94e-4}
# The fabric tree is delayed to the sample tree's mean at the slow and the fast corner, so that the
# shift mode, which drives both ports from one clock, sees one balanced tree.
set clock_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_4}
set clock_balance_tolerance 0.01
set clock_balance_clocks {sample_clk fabric_clk}

# Timing repair
# Slew and load keep a fifth of their limits in hand for the routes, which the estimates undercount.
set setup_margin 0.0
# Setup repair takes every cell of the design into account (all), or only those of paths that fail
# (failing)
set setup_repair_scope all
set hold_margin 0.05
set slew_margin 20
set cap_margin 20

# Global route
# Capacity kept back for pin access, most on met1 and met2. Global routing alone reads these, so
# the placer does not inflate cells for them.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
# Detailed routing starts only within 1% of the sample period of setup, and with hold met
set route_setup_allowance 0.111

# Detailed route
set route_iterations 64
# Setup slack kept in hand where a routed design gives slack back for area, 1% of the sample
# period. The nets of the smaller cells are routed again after the recovery, and at 0.05 ns that
# left svc's SRAM read-back path 0.043 ns short in sign-off (runs/restart.rst).
set routed_recover_margin 0.111
# Slew limit of the last repair after that recovery (flow/downsize.tcl). On long nets sign-off's
# extraction reads up to 19% more slew than the flow's, 0.783 ns against 0.659 ns at output6828/A
# of svc (runs/restart.rst), so the limit is 0.75 ns over 1.2.
set routed_slew_limit 0.62

# A register is taken back to its leaf clock buffer after the routed repairs (flow/clock_sinks.tcl)
# when it lies more than this many um from it, origin to origin, and its clock pin's slew at the
# slow corner is over the second figure. In svc_fast's routed layout 99.9% of the registers lie
# within 175 um of their clock driver. The clock nets' slew at ss is about 1.5 times that at tt,
# where sign-off's limit is 150 ps.
set clock_sink_reach 180.0
set clock_sink_slew 0.22

# Fill cells
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Revision settings
# A revision whose settings differ from these names its own file in LAYOUT_SETTINGS, which is read last.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
