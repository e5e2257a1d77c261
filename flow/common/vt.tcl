# ==============================================================================
# vt.tcl: threshold voltage counts and SLVT relief
# ==============================================================================

# The level's own standard cells by threshold voltage, taps left out, as the SLVT check counts
# them. The stages run before fill, so no filler or decap is counted.
proc vt_counts {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            error "vt: no threshold voltage in the name [$master getName]"
        }
        dict incr counts $vt
    }
    return $counts
}

proc report_vt {stage} {
    set counts [vt_counts]
    set total  [tcl::mathop::+ {*}[dict values $counts]]
    set share  [expr {100.0 * [dict get $counts SL] / $total}]
    puts [format "%s: cells %d, SLVT %d (%.1f%%), LVT %d, RVT %d" $stage $total \
              [dict get $counts SL] $share [dict get $counts L] [dict get $counts R]]
    return $share
}

# Worst setup slack at an instance's outputs, in ps; an output that no path times counts as
# far from failing.
proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# SLVT cells that time no clock, and that no step keeps as they are, become their LVT twins
# where their outputs keep more than margin_ps of setup slack; the most slack goes first. The
# twins have the same outline and pins, so the wires stay. Swaps go in batches, and a batch
# that lowers the worst setup slack or raises the failing ends' total is taken back, which
# ends the step.
proc relax_thresholds {margin_ps target_pct} {
    set db [ord::get_db]
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] { dict set clock_nets [get_full_name $net] 1 }

    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} continue
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} { set clocked 1; break }
        }
        if {$clocked} continue
        set twin [$db findMaster [string range $name 0 end-2]L]
        if {$twin eq "NULL"} continue
        set slack [output_slack $inst]
        if {$slack <= $margin_ps} continue
        lappend candidates [list $slack $inst $twin [$inst getMaster]]
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]

    set counts [vt_counts]
    set total  [tcl::mathop::+ {*}[dict values $counts]]
    set needed [expr {[dict get $counts SL] - int(floor($target_pct / 100.0 * $total))}]
    puts "vt: [llength $candidates] SLVT cells keep over $margin_ps ps, $needed to swap for $target_pct%"
    if {$needed <= 0} return

    set wns [worst_slack -max -corner slow]
    set tns [total_negative_slack -max -corner slow]
    set swapped 0
    set batch   2000
    for {set at 0} {$at < [llength $candidates] && $swapped < $needed} {incr at $batch} {
        set chunk [lrange $candidates $at [expr {min($at + $batch, $at + $needed - $swapped) - 1}]]
        foreach entry $chunk { [lindex $entry 1] swapMaster [lindex $entry 2] }
        set new_wns [worst_slack -max -corner slow]
        set new_tns [total_negative_slack -max -corner slow]
        if {$new_wns < $wns - 0.5 || $new_tns < $tns - 1.0 + 0.005 * $tns} {
            foreach entry $chunk { [lindex $entry 1] swapMaster [lindex $entry 3] }
            puts [format "vt: batch at %d taken back (wns %.1f, tns %.1f ps)" $at $new_wns $new_tns]
            break
        }
        incr swapped [llength $chunk]
        set wns $new_wns
        set tns $new_tns
    }
    puts [format "vt: %d SLVT cells swapped to LVT; setup wns %.1f ps, tns %.1f ps (slow)" $swapped $wns $tns]
}
