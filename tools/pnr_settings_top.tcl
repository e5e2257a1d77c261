# ==============================================================================
# pnr_settings_top.tcl: laypnr settings read by every top layout stage
# ==============================================================================

source tools/pnr_settings.tcl

# Repair that leaves a few ends far behind goes on to close the others. Without it, the top's
# placement repair stopped on the one end that it had set aside and left 74 more failing
# (TNS -1,085 ps); with it, only that end failed.
set_opt_config -close_reachable 1

# Repair on the extracted wires of a routed top: timing, hold to the given margin in ps, and
# slews with the given share of their limit in hand. Each round is routed and extracted again,
# and a round that loses is taken back.
proc repair_on_routes {rules hold_margin slew_margin} {
    repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -allow_connection_faults] \
        -design_args  [list -slew_margin $slew_margin -cap_margin 10] \
        -route_args   {-top_routing_layer M7 -droute_time_limit 3600}
}
