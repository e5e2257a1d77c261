# ==============================================================================
# figures.tcl: top clock, timing and size figures
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock arrival by level
# ------------------------------------------------------------------------------
# Prints the latest rising arrival of core_clk at the top's flops and at the slice clock
# pins, in ps. The slices' own tree comes on top of their pin arrival: report_clock_latency
# with -include_internal_latency gives the figures across both levels.
proc report_clock_levels {} {
    set flops  {}
    set slices {}
    foreach pin [get_pins -hierarchical */* -filter "is_clock==1 && direction==input"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master eq "inr_slice"} {
            lappend slices $arrival
        } elseif {$master ne "pll_core"} {
            lappend flops $arrival
        }
    }
    foreach {label values} [list flops $flops slices $slices] {
        if {![llength $values]} continue
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "clock arrival %-6s %6d pins  min %6.1f  mean %6.1f  max %6.1f ps" $label [llength $values] \
                  [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
    set ref_pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == pll_core" *] -filter "name == ref_in"]
    puts [format "clock ref_in arrival %.1f ps, slew %.1f ps" [get_property $ref_pin arrival_max_rise] \
              [get_property $ref_pin slew_max_rise]]
}

# ------------------------------------------------------------------------------
# Stage summary
# ------------------------------------------------------------------------------
proc report_stage {stage} {
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
    }
    puts "$stage: cells $cells"
    puts "$stage: setup wns [format %.1f [worst_slack -max -corner slow]] ps, tns [format %.1f [total_negative_slack -max -corner slow]] ps (slow)"
    puts "$stage: hold wns [format %.1f [worst_slack -min -corner fast]] ps, tns [format %.1f [total_negative_slack -min -corner fast]] ps (fast)"
    if {[info exists ::both_modes]} {
        foreach scene {shift_slow shift_fast} {
            puts "$stage: shift hold wns [format %.1f [worst_slack -min -corner $scene]] ps, tns [format %.1f [total_negative_slack -min -corner $scene]] ps ($scene)"
        }
    }
    report_design_area
}
