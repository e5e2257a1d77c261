# ==============================================================================
# pnr_settings_top.tcl: laypnr settings read by every top layout stage
# ==============================================================================

source tools/pnr_settings.tcl

# Repair that leaves a few ends far behind goes on to close the others. Without it, the top's
# placement repair stopped on the one end that it had set aside and left 74 more failing
# (TNS -1,085 ps); with it, only that end failed.
set_opt_config -close_reachable 1
