# ==============================================================================
# route.tcl: slice global and detailed routing, fill and netlist
# ==============================================================================

source flow/common/platform.tcl
source flow/common/vt.tcl
source flow/slice/config.tcl
source flow/slice/figures.tcl

read_db $build/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Without -allow_congestion the router stops on overflow, and the stage with
# it, so that no detailed route starts from a congested global route.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/4_route_congestion.rpt
write_db $build/4_1_global.odb

estimate_parasitics -global_routing
report_stage "global route"

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/4_route_congestion_repair.rpt

estimate_parasitics -global_routing
report_clock_arrivals
report_stage "global route repaired"
report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0 > $build/4_global_ends.rpt
write_db $build/4_2_repaired.odb

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route \
    -top_routing_layer     $route_top_layer \
    -output_drc            $build/4_route_drc.rpt \
    -droute_end_iter       $route_iterations \
    -droute_time_limit     $route_time_limit \
    -verbose 1

# The markers that the route leaves are tried once more in place; what
# remains is the stage's count.
puts "route: router violations [route_closing_pass]"
write_db $build/4_3_detailed.odb

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------
# Repair on global routes was taken back on the output registers' inverters,
# which missed their budgets by 10 to 15 ps; on extracted wires they are sized.
repair_on_routes $platform/rcx_patterns.rules $hold_margin 15 $route_top_layer
puts "route: router violations [route_closing_pass]"

# ------------------------------------------------------------------------------
# Threshold voltages
# ------------------------------------------------------------------------------
# The repairs take SLVT cells where they gain most: slice s6 ended with 33.9% of
# its cells SLVT against the limit of 32%. Cells with slack to spare go back to
# their LVT twins, which keep the outline and the wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/4_4_relax.spef
read_spef $build/4_4_relax.spef
report_vt "route repaired"
relax_thresholds 25.0 28.0
report_vt "route relaxed"

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's LEF has no antenna rules, so this finds nothing on ASAP7 as it
# stands; the step is kept for a LEF that has them.
set antennas [check_antennas -report_file $build/4_route_antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -top_routing_layer $route_top_layer -output_drc $build/4_route_drc.rpt \
        -droute_end_iter $route_iterations -droute_time_limit $route_time_limit
    set antennas [check_antennas -report_file $build/4_route_antenna.rpt]
}
puts "route: antenna violations $antennas"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# The supply rules of the floorplan are given again for the fillers.
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement

# The fillers must add no marker.
detailed_route -check_only -top_routing_layer $route_top_layer

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build/4_route.odb
write_def $build/4_route.def

set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$cell getName] }
    }
}
write_verilog -remove_cells $physical $build/5_final.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Router markers left as shorts would make the extraction refuse the layout,
# and the reports are wanted all the same.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/5_final.spef
read_spef $build/5_final.spef

report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/4_route_setup.rpt
report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0 > $build/4_route_ends.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/4_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_route_drv.rpt
report_clock_arrivals
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_stage "route"
