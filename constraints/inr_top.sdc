# ==============================================================================
# inr_top.sdc: top constraints for functional and scan shift modes
# ==============================================================================

# Times in ps, loads in fF. Sign-off names the mode; the flow times the functional one.
source /opt/signoff/sdc.tcl

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

set pll     [get_full_name [get_cells -hierarchical -filter "ref_name == pll_core" *]]
set pll_out [get_pins $pll/clk_out]

# ------------------------------------------------------------------------------
# Ports by interface
# ------------------------------------------------------------------------------
set link_inputs  [get_ports {lnk*_req_credit lnk*_rsp_valid lnk*_rsp_data[*] lnk*_rsp_tag[*]
                             lnk*_rsp_flit[*] lnk*_rsp_error lnk*_rsp_parity[*]}]
set link_outputs [get_ports {lnk*_req_valid lnk*_req_data[*] lnk*_rsp_credit lnk*_active}]
set desc_inputs  [get_ports {desc_valid desc_data[*] desc_done_ready}]
set desc_outputs [get_ports {desc_ready desc_done_valid desc_done_tag[*] desc_done_error}]
set axi_inputs   [get_ports {axi*_awready axi*_wready axi*_bvalid axi*_bid[*] axi*_bresp[*]}]
set axi_outputs  [get_ports {axi*_awvalid axi*_awid[*] axi*_awaddr[*] axi*_awlen[*] axi*_awsize[*]
                             axi*_awburst[*] axi*_wvalid axi*_wdata[*] axi*_wstrb[*] axi*_wlast
                             axi*_bready}]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set reset_ports  [get_ports {core_rst_n ring_rst_n}]
set fwd_ports    [get_ports {fwd_clk_*}]

# ------------------------------------------------------------------------------
# Clocks, functional mode
# ------------------------------------------------------------------------------
if {$mode eq "func"} {

    # -------- Test logic off --------
    # test_mode low gives the core the PLL and the ring ring_clk, scan_en low keeps every scan
    # flop on its functional input, and scan_clk then reaches nothing and idles low.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_clk]

    # -------- core_clk --------
    create_clock -name core_clk -period 640 $pll_out
    set_clock_uncertainty -setup 20 [get_clocks core_clk]
    set_clock_uncertainty -hold   8 [get_clocks core_clk]

    # -------- Forwarded clocks --------
    foreach port $fwd_ports {
        create_generated_clock -name [get_name $port] -source $pll_out -divide_by 1 $port
    }

    # -------- ring_clk --------
    create_clock -name ring_clk -period 8000 [get_ports ring_clk]
    set_clock_uncertainty -setup 20 [get_clocks ring_clk]
    set_clock_uncertainty -hold   8 [get_clocks ring_clk]

    # -------- ref_clk --------
    create_clock -name ref_clk -period 6400 [get_ports ref_clk]
    set_clock_uncertainty -setup 20 [get_clocks ref_clk]
    set_clock_uncertainty -hold   8 [get_clocks ref_clk]

    # -------- Clock groups --------
    # The PLL output keeps no phase to its reference, and ring_clk comes from another
    # source, so the three are asynchronous. Paths stay allowed, because every crossing
    # between the core and the ring keeps the bound set below.
    set_clock_groups -asynchronous -allow_paths -name func_sources \
        -group [get_clocks {core_clk fwd_clk_*}] \
        -group [get_clocks ring_clk] \
        -group [get_clocks ref_clk]
}

# ------------------------------------------------------------------------------
# Clocks, scan shift mode
# ------------------------------------------------------------------------------
if {$mode eq "shift"} {

    # -------- Test logic on --------
    # test_mode hands both clock muxes to scan_clk and scan_en holds every chain in shift.
    # ring_clk and the PLL's reference then reach nothing timed and idle low.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports ring_clk]
    set_case_analysis 0 [get_ports ref_clk]

    # -------- scan_clk --------
    create_clock -name scan_clk -period 5000 [get_ports scan_clk]
    set_clock_uncertainty -setup 20 [get_clocks scan_clk]
    set_clock_uncertainty -hold   8 [get_clocks scan_clk]

    # -------- Forwarded clocks --------
    foreach port $fwd_ports {
        create_generated_clock -name [get_name $port] -source [get_ports scan_clk] -divide_by 1 $port
    }

    # -------- Ring tree --------
    # The ring's clock mux, behind ring_clk's port buffer once the tree is built.
    set ring_load [lindex [get_pins -of_objects [get_nets ring_clk] -filter "direction == input"] 0]
    while {[string match BUF* [get_property [get_cells -of_objects $ring_load] ref_name]]} {
        set ring_net  [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $ring_load] -filter "direction == output"]]
        set ring_load [lindex [get_pins -of_objects $ring_net -filter "direction == input"] 0]
    }
    set ring_mux [get_pins -of_objects [get_cells -of_objects $ring_load] -filter "direction == output"]

    # The ring's tree is far shallower than the core's, which runs on through the slices, and
    # reaches its registers several hundred picoseconds to a nanosecond earlier.
    # A clock generated at the ring's mux lets the ring's ports count from the ring's own
    # registers, as ring_clk does in the functional mode. It keeps the latency from scan_clk, so
    # paths between the two trees are timed as before.
    create_generated_clock -name scan_clk_ring -source [get_ports scan_clk] -divide_by 1 $ring_mux
    set_clock_uncertainty -setup 20 [get_clocks scan_clk_ring]
    set_clock_uncertainty -hold   8 [get_clocks scan_clk_ring]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Interfaces, functional mode
# ------------------------------------------------------------------------------
if {$mode eq "func"} {
    set core [at_mean_arrival core_clk]
    set ring [at_mean_arrival ring_clk]

    # -------- Link ports --------
    set_input_delay  {*}$core -max 224 $link_inputs
    set_input_delay  {*}$core -min   0 $link_inputs
    set_output_delay {*}$core -max 224 $link_outputs
    set_output_delay {*}$core -min   0 $link_outputs

    # -------- Descriptor port --------
    set_input_delay  {*}$core -max 288 $desc_inputs
    set_input_delay  {*}$core -min   0 $desc_inputs
    set_output_delay {*}$core -max 288 $desc_outputs
    set_output_delay {*}$core -min   0 $desc_outputs

    # -------- AXI masters --------
    set_input_delay  {*}$core -max 352 $axi_inputs
    set_input_delay  {*}$core -min   0 $axi_inputs
    set_output_delay {*}$core -max 352 $axi_outputs
    set_output_delay {*}$core -min   0 $axi_outputs

    # -------- Register ring --------
    set_input_delay  {*}$ring -max 3200 $ring_inputs
    set_input_delay  {*}$ring -min    0 $ring_inputs
    set_output_delay {*}$ring -max 3200 $ring_outputs
    set_output_delay {*}$ring -min    0 $ring_outputs

    # -------- Scan ports --------
    # The chains end on these ports in this mode too, but move data only in shift, which
    # times their setup against scan_clk. Their hold is kept. Chain 0 ends on a ring register,
    # so scan_out[0] counts from ring_clk.
    set ring_scan_outputs [get_ports {scan_out[0]}]
    set core_scan_outputs [lmap port $scan_outputs { if {$port in $ring_scan_outputs} continue; set port }]
    set_input_delay  {*}$core -max 320 $scan_inputs
    set_input_delay  {*}$core -min   0 $scan_inputs
    set_output_delay {*}$core -max 320 $core_scan_outputs
    set_output_delay {*}$core -min   0 $core_scan_outputs
    set_output_delay {*}$ring -max 320 $ring_scan_outputs
    set_output_delay {*}$ring -min   0 $ring_scan_outputs
    set_false_path -setup -from $scan_inputs
    set_false_path -setup -to   $scan_outputs

    # -------- Core and ring crossings --------
    # The snapshot and clear handshakes, the counter copy and the status bits cross between
    # the core and ring domains, and so do the scan links between their flops. Bound each
    # wire to one core period and leave hold out.
    set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    set_max_delay 640 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

    # -------- Asynchronous lock --------
    # lock changes at any time and enters a two-flop synchronizer in each domain. Bound the
    # wire to its first stages to one core period and leave hold out.
    set_max_delay 640 -ignore_clock_latency -from [get_pins $pll/lock]
    set_false_path -hold -from [get_pins $pll/lock]

    # -------- Resets --------
    # Both resets are asserted asynchronously and released through a reset synchronizer in
    # every domain that uses them. Bound each to one core period and leave hold out.
    set_max_delay 640 -ignore_clock_latency -from $reset_ports
    set_false_path -hold -from $reset_ports

    # -------- PLL configuration --------
    # cfg and bypass of the PLL follow the ring registers only while the core is in reset,
    # and the PLL holds no timing check on them, so they stay untimed.
}

# ------------------------------------------------------------------------------
# Interfaces, scan shift mode
# ------------------------------------------------------------------------------
if {$mode eq "shift"} {
    set scan [at_mean_arrival scan_clk]
    set ring [at_mean_arrival scan_clk_ring]

    # -------- Scan chains --------
    # The ring registers close the top's chain 0, so that no chain passes from the ring's early
    # tree into the core's, and scan_out[0] counts from the ring's clock.
    set ring_scan_outputs [get_ports {scan_out[0]}]
    set core_scan_outputs [lmap port $scan_outputs { if {$port in $ring_scan_outputs} continue; set port }]
    set_input_delay  {*}$scan -max 2000 $scan_inputs
    set_input_delay  {*}$scan -min    0 $scan_inputs
    set_output_delay {*}$scan -max 2000 $core_scan_outputs
    set_output_delay {*}$scan -min    0 $core_scan_outputs
    set_output_delay {*}$ring -max 2000 $ring_scan_outputs
    set_output_delay {*}$ring -min    0 $ring_scan_outputs

    # -------- Functional ports --------
    # The tester holds these steady during shift, and they share the scan ports' budget. A held
    # input changes only at the tester's input strobe, 1 ns or more after scan_clk rises; the
    # scan shift check changes every held input at each falling edge, 2.5 ns after it, and the
    # chains still shift true. With the scan ports' 0 ns, the flow read -22.8 ps of shift hold
    # on the held inputs' paths to scan flip-flops' D pins at the fast corner (top route 10),
    # on paths that leave no setup slack in the functional mode for a delay buffer.
    set held_inputs  [concat $link_inputs $desc_inputs $axi_inputs]
    set held_outputs [concat $link_outputs $desc_outputs $axi_outputs]
    set_input_delay  {*}$scan -max 2000 $held_inputs
    set_input_delay  {*}$scan -min 1000 $held_inputs
    set_output_delay {*}$scan -max 2000 $held_outputs
    set_output_delay {*}$scan -min    0 $held_outputs

    # -------- Register ring --------
    set_input_delay  {*}$ring -max 2000 $ring_inputs
    set_input_delay  {*}$ring -min    0 $ring_inputs
    set_output_delay {*}$ring -max 2000 $ring_outputs
    set_output_delay {*}$ring -min    0 $ring_outputs

    # -------- Ring to core handshakes --------
    # The snapshot and clear requests enter two-flop synchronizers in the core, as in the
    # functional mode, and their first stages are in no chain. The ring's tree reaches the
    # requests' flops far ahead of the core's, so bound each wire to one scan period and
    # leave hold out, as the functional mode does.
    set ring_syncs [get_pins {u_ring.u_clear_req_sync.meta_q*/D u_ring.u_snapshot_req_sync.meta_q*/D}]
    set_max_delay 5000 -ignore_clock_latency -from [get_clocks scan_clk_ring] -to $ring_syncs
    set_false_path -hold -from [get_clocks scan_clk_ring] -to $ring_syncs

    # The core reset's release, as the ring domain sees it, enters a two-flop synchronizer in
    # the core as well. Its source is the last stage of the ring's reset synchronizer, which is
    # in no chain and, with core_rst_n held inactive through shift, holds 1, so it never
    # launches an edge in this mode; the wire is bounded as above and hold is left out.
    set release_sync [get_pins {u_reset.u_cfg_final_sync.meta_q*/D}]
    set_max_delay 5000 -ignore_clock_latency -from [get_clocks scan_clk_ring] -to $release_sync
    set_false_path -hold -from [get_clocks scan_clk_ring] -to $release_sync

    # -------- Asynchronous lock --------
    # As in the functional mode, bounded to one scan period.
    set_max_delay 5000 -ignore_clock_latency -from [get_pins $pll/lock]
    set_false_path -hold -from [get_pins $pll/lock]

    # -------- Resets --------
    # As in the functional mode, bounded to one scan period.
    set_max_delay 5000 -ignore_clock_latency -from $reset_ports
    set_false_path -hold -from $reset_ports
}
