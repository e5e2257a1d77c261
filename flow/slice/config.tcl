# ==============================================================================
# config.tcl: slice layout settings by stage
# ==============================================================================

set design             inr_slice
set build              $::env(FLOW_OUT)
set_thread_count       $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set utilization        0.63
set aspect             [expr {115.0 / 180.0}]
set core_margin        2.16
set hold_per_input     5
# The clock tree and repair grow the cells by a share of their synthesized
# area. Slice s10 grew them by 8.6% with 6% allowed, and its core, sized from
# a width whose height was rounded down by a step, filled 64.1%. With 7.5% the
# core keeps slice s10's height of 146.88 um, so the top's die stays 970 um
# high, and grows 2.4 um wider.
set repair_share       0.075
set macro_halo         2.0
set hold_band          6.0
set hold_band_density  40
set tap_distance       25

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_layer_v        M5

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_pitch         0.54
set strap_m5           {-width 0.120 -spacing 0.096 -pitch 5.4 -offset 1.000}
set strap_m6           {-width 0.288 -spacing 0.128 -pitch 5.4}
set regfile_pitch      1.35
set regfile_clearance  2.5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains        4
set scan_enable        scan_en
set scan_exclude       {*inr_sync* *inr_reset_sync* *u_sync*}
set scan_column        2.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set signal_layers      M2-M6
set clock_layers       M4-M6
set place_density      0.70
set timing_weight_max  10
set timing_nets_pct    20
set setup_margin       0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set port_buffer        BUFx4_ASAP7_75t_SL
set clock_wire_layer   M5
set clock_root         BUFx24_ASAP7_75t_SL
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew     30
set clock_ndr          half
set hold_margin        8

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_adjustment   0.25
set route_top_layer    M6
set route_iterations   64
set route_time_limit   3600
set fill_cells         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
