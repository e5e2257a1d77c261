# ==============================================================================
# pnr_settings.tcl: laypnr settings read by every layout stage
# ==============================================================================

# Reset gates stay as synthesized, so that the equivalence check pairs them.
set_opt_config -keep_reset_gates 1

# The slice core is sized by the plan, not by the cells, so repair may spend
# area on period more freely than by default.
set_opt_config -area_per_period 30
set_opt_config -effort high

# The router's closing pass on the markers that detailed routing leaves,
# which returns the count that remains.
proc route_closing_pass {} { finish_route }

# Repair on the extracted wires of a routed layout: timing, hold to the given margin in ps, and
# slews with the given share of their limit in hand, routing up to the given layer. Each round is
# routed and extracted again, and a round that loses is taken back.
proc repair_on_routes {rules hold_margin slew_margin {top_layer M7}} {
    repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -allow_connection_faults] \
        -design_args  [list -slew_margin $slew_margin -cap_margin 10] \
        -route_args   [list -top_routing_layer $top_layer -droute_time_limit 3600]
}
