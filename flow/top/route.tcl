# ==============================================================================
# route.tcl: top global and detailed routing
# ==============================================================================

source flow/top/read.tcl
source flow/top/figures.tcl
set ::clock_tree_built 1
read_stage 4_cts
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $platform/rcx_patterns.rules
set_wire_rc -clock -layer M5
unset_dont_use [get_lib_cells */SDFHx*]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Without -allow_congestion the router stops on overflow, and the stage with it, so that no
# detailed route starts from a congested global route.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/5_route_congestion.rpt
write_db $build/5_1_global.odb

# The constraints pick the port budgets' reference pin as they are read, so they are read
# again on the routed tree's estimate. Read with the tree's placement estimate, the pin sat
# 90 ps before the one that sign-off picks at the slow corner (top route 3).
estimate_parasitics -global_routing
read_sdc constraints/inr_top.sdc
report_clock_levels
report_stage "global route"

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
# The fences have placed their units and are dropped here. Kept, they left hold repair no
# room for its buffers beside the link registers (RSZ-9913), and hold stayed at -35 ps.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Hold is repaired to 0 ps. A margin of 8 ps put up to three hold buffers on AXI output
# paths, which then missed setup by 117 ps.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_route_congestion_repair.rpt

estimate_parasitics -global_routing
report_clock_levels
report_stage "global route repaired"
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/5_global_setup.rpt
report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0 > $build/5_global_ends.rpt
write_db $build/5_2_repaired.odb

# Detailed routing starts only from a global route that nearly meets timing: a setup miss
# over 5% of the period or any hold miss over 10 ps is mended first, at the tree or before.
# ROUTE_DIRTY=1 lets a trial pass go on to GDS with the misses reported.
set setup_worst [worst_slack -max -corner slow]
set hold_worst  [worst_slack -min -corner fast]
if {$setup_worst < -32.0 || $hold_worst < -10.0} {
    set message [format "route: setup %.1f ps, hold %.1f ps at global route" $setup_worst $hold_worst]
    if {![info exists ::env(ROUTE_DIRTY)] || $::env(ROUTE_DIRTY) ne "1"} {
        error "$message; detailed routing not started"
    }
    puts "$message; detailed routing started anyway (ROUTE_DIRTY=1)"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# M8 and M9 carry the supply grid alone.
detailed_route \
    -top_routing_layer  M7 \
    -output_drc         $build/5_route_drc.rpt \
    -droute_end_iter    64 \
    -droute_time_limit  3600 \
    -verbose 1

# The markers that the route leaves are tried once more in place; what remains is the
# stage's count.
puts "route: router violations [route_closing_pass]"
write_db $build/5_3_detailed.odb
