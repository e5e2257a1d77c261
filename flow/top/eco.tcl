# ==============================================================================
# eco.tcl: top closing on the routed database, fill and final views
# ==============================================================================
# Starts from the detailed route (5_3_detailed.odb) and works on extracted wires:
#   1 hold padding: hold buffers on failing setup paths go where hold keeps slack without them,
#     and on the AXI and descriptor ports' failing paths they go, the inputs' ends padded alone;
#   2 threshold voltages: SLVT cells with setup slack to spare become LVT, in place;
#     then the clock stages of the latest registers are upsized (insertion, port skew);
#   3 timing and limits: repair on extracted wires, routed again after each round; nets that
#     cross a slice with a slow far end get a wide M7 wire;
#   4 shift hold: delay buffers at the flip-flop inputs that miss hold in scan shift alone;
#   5 the router's closing pass, fill, and the final database, DEF, netlist and SPEF.

source flow/top/read.tcl
source flow/top/figures.tcl
source flow/top/modes.tcl
set ::clock_tree_built 1
read_stage 5_3_detailed
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $platform/rcx_patterns.rules
set_wire_rc -clock -layer M5
unset_dont_use [get_lib_cells */SDFHx*]

set block    [ord::get_db_block]
set rules    $platform/rcx_patterns.rules
set slvt_max 32.0

source flow/common/vt.tcl

# Timing sees the extracted wires once they have gone through a SPEF file. The port budgets
# count from the register clock pin nearest the mean arrival, which the constraints pick as
# they are read, so they are read again on the extracted clock tree.
proc extract_for_timing {name} {
    global build rules
    extract_parasitics -ext_model_file $rules -allow_connection_faults
    write_spef $build/$name.spef
    read_spef $build/$name.spef
    read_constraints
}

# Hold padding that hold no longer needs. Hold repair pads a net for the tightest of its
# loads, and the tree and later repairs move the clocks under it, so that on the top's
# interface paths the padding often stays where the end that fails setup keeps hold slack
# to spare: of the 854 ends that sign-off's func run at SS found failing on top route 3, 824
# kept more hold slack at FF than half their setup miss. A hold buffer on a failing setup
# path goes where the worst hold slack behind it, over every load, keeps the buffer's own
# fast delay and a margin in hand; the buffers are taken one at a time, so that each sees
# the ones before it gone. A buffer right behind an input port stays, so that the port still
# meets a buffer. Returns the nets whose wires must be laid again.
proc release_hold_padding {keep_ps} {
    set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    set seen [dict create]
    set order {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst eq ""} continue
            set name [get_full_name $inst]
            if {![string match hold* $name] || [dict exists $seen $name]} continue
            dict set seen $name 1
            lappend order $name
        }
    }
    set block   [ord::get_db_block]
    set touched {}
    set removed 0
    foreach name $order {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell eq "" || ![get_property $cell is_buffer]} continue
        set output [$inst findITerm Y]
        if {[llength [[[$inst findITerm A] getNet] getBTerms]]} continue
        set slack  [get_property [get_pins $name/Y] slack_min]
        if {$slack eq "" || $slack eq "INF" || $slack < $keep_ps} continue
        set loads [lmap iterm [[$output getNet] getITerms] {
            if {[$iterm getInst] eq $inst} continue
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        set ports [lmap bterm [[$output getNet] getBTerms] { $bterm getName }]
        remove_buffers [list $name]

        # Removal leaves a buffer that drives a kept cell, such as a port buffer. Its loads
        # then move to its input net by hand, unless it drives a port itself.
        if {[$block findInst $name] ne "NULL"} {
            if {[llength $ports]} continue
            set input [[$inst findITerm A] getNet]
            set old   [$output getNet]
            foreach iterm [$old getITerms] {
                set load [$iterm getInst]
                if {$load eq $inst} continue
                set kept [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $input
                $load setDoNotTouch $kept
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
        }
        incr removed
        lappend touched {*}$loads
        foreach port $ports { lappend touched [list {} $port] }
    }
    puts "eco: [llength $order] hold buffers on failing setup paths, $removed taken out"

    # The nets are found by their loads once every buffer is gone, since a removal can merge
    # a net that an earlier one touched.
    set nets [dict create]
    foreach load $touched {
        lassign $load inst_name pin_name
        if {$inst_name eq ""} {
            set net [[$block findBTerm $pin_name] getNet]
        } else {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm $pin_name] getNet]
        }
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    return [dict values $nets]
}

# Where hold padding is shared, a load on a failing setup path moves ahead of the hold
# buffers that it doesn't need: to the input of the earliest buffer of the chain behind it
# whose fast delay up to the load stays within the load's own hold slack, less a margin. A
# buffer left with no load goes. Each move is timed before the next. Returns the loads moved,
# as instance and pin names.
proc min_arrival {pin} {
    set rise [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_min_fall]
    return [expr {min($rise, $fall)}]
}

proc is_hold_buffer {inst} {
    if {$inst eq "NULL" || ![string match hold* [$inst getName]]} { return 0 }
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return NULL
}

proc move_loads_ahead {margin_ps} {
    set block [ord::get_db_block]
    set ends  [sta::find_timing_paths -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    set loads [dict create]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
            set db_inst [sta::sta_to_db_inst [$pin instance]]
            if {[is_hold_buffer $db_inst]} continue
            set iterm [$db_inst findITerm [get_property $pin lib_pin_name]]
            if {[is_hold_buffer [net_driver [$iterm getNet]]]} {
                dict set loads [list [$db_inst getName] [[$iterm getMTerm] getName]] $pin
            }
        }
    }

    set moved {}
    dict for {load pin} $loads {
        lassign $load inst_name pin_name
        set inst  [$block findInst $inst_name]
        set iterm [$inst findITerm $pin_name]
        set hold  [get_property $pin slack_min]
        if {$hold eq "" || $hold eq "INF"} continue
        set here  [min_arrival $pin]
        set tap   NULL
        set buffer [net_driver [$iterm getNet]]
        while {[is_hold_buffer $buffer]} {
            set input [$buffer findITerm A]
            if {[llength [[$input getNet] getBTerms]]} break
            if {$here - [min_arrival [get_pins [$buffer getName]/A]] > $hold - $margin_ps} break
            set tap    [$input getNet]
            set buffer [net_driver $tap]
        }
        if {$tap eq "NULL"} continue
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $tap
        $inst setDoNotTouch $kept
        lappend moved $load
    }

    # Buffers left without a load
    set dropped 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![is_hold_buffer $inst]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr dropped
            set again 1
        }
    }
    puts "eco: [llength $moved] loads moved ahead of hold buffers, $dropped buffers left without load taken out"
    return $moved
}

# ------------------------------------------------------------------------------
# Scan enable limits
# ------------------------------------------------------------------------------
# Both modes hold scan_en constant, so no repair sees the slews of its buffer tree, while
# sign-off judges every pin's slew: on top route 7 it found 253 pins over the 320 ps limit at
# SS, the scan enables of the merges' registers behind a BUFx2 with 37 loads (359 ps). With the
# case analysis lifted from scan_en, the buffers and nets of its tree alone are repaired for
# their limits: every other cell and net is kept as it is for the call.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set nets  [list [[$block findBTerm scan_en] getNet]]
    set cells {}
    for {set at 0} {$at < [llength $nets]} {incr at} {
        foreach iterm [[lindex $nets $at] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set lib  [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$lib eq "" || ![get_property $lib is_buffer]} continue
            lappend cells $inst
            lappend nets  [[$inst findITerm Y] getNet]
        }
    }
    list $cells $nets
}

proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    regexp -all {VIOLATED} $text
}

proc repair_scan_enable {margin} {
    set block [ord::get_db_block]
    lassign [scan_enable_tree] cells nets
    set free [dict create]
    foreach object [concat $cells $nets] { dict set free $object 1 }
    set kept {}
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[dict exists $free $object] || [$object isDoNotTouch]} continue
        $object setDoNotTouch 1
        lappend kept $object
    }
    unset_case_analysis [get_ports scan_en]
    set before [slew_violators]
    global_route -start_incremental
    repair_design -slew_margin $margin -cap_margin 10
    detailed_placement
    global_route -end_incremental
    foreach object $kept { $object setDoNotTouch 0 }
    detailed_route -top_routing_layer M7 -droute_time_limit 1800
    extract_for_timing 5_4_enabled
    unset_case_analysis [get_ports scan_en]
    puts "eco: scan enable tree of [llength $cells] buffers; pins over a slew limit with scan_en free: $before before, [slew_violators] after"
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Shift hold
# ------------------------------------------------------------------------------
# Ends that miss hold on the given scenes, with their worst hold slack over every scene. Output
# ports are left out: their padding has no pin of a cell to go on, and they are reported.
proc hold_misses {scenes margin_ps {only {}}} {
    set ends [dict create]
    foreach scene $scenes {
        foreach path [find_timing_paths -corner $scene -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin_ps] {
            dict set ends [get_full_name [get_property $path endpoint]] 1
        }
    }
    set misses {}
    foreach name [dict keys $ends] {
        if {[dict size $only] && ![dict exists $only $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set port [get_ports -quiet $name]
            if {$port eq ""} { error "eco: hold end $name is neither a pin nor a port" }
            puts "eco: hold end $name is a port, not padded"
            continue
        }
        set hold [get_property $pin slack_min]
        if {$hold eq "" || $hold eq "INF" || $hold >= $margin_ps} continue
        lappend misses [list $name $hold [get_property $pin slack_max]]
    }
    return $misses
}

# Each end under margin_ps gets as many delay buffers in series at its pin as it needs to reach
# target_ps, at step_ps of fast delay each, where its setup slack over every scene keeps
# setup_ps a buffer and a margin.
# Scan-in pins carry no functional path, so their setup slack is shift's. Returns the nets whose
# pins changed.
proc pad_hold {scenes margin_ps target_ps step_ps setup_ps buffer {only {}}} {
    set block   [ord::get_db_block]
    set touched {}
    set padded  0
    set added   0
    set skipped 0
    foreach miss [hold_misses $scenes $margin_ps $only] {
        lassign $miss name hold setup
        set count [expr {int(ceil(($target_ps - $hold) / $step_ps))}]
        if {$setup ne "INF" && $setup ne ""} {
            set count [expr {min($count, int(floor(($setup - $setup_ps) / $setup_ps)))}]
        }
        if {$count < 1} {
            incr skipped
            continue
        }
        set slash [string last / $name]
        set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]] }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        lappend touched [[$iterm getNet] getName]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $buffer -load_pins [get_pins $name]
            lappend touched [[$iterm getNet] getName]
            incr added
        }
        incr padded
    }
    puts "eco: hold padding on $scenes: $padded ends, $added buffers; $skipped ends without the setup slack for one"
    return $touched
}

# Nets with a load whose slew at the slow corner lies over limit_ps, read on extracted wires.
# Only nets with wire_ff of wire or more are looked at.
proc slow_wire_nets {limit_ps wire_ff} {
    set found {}
    foreach net [get_nets *] {
        set wire [get_property $net wire_capacitance]
        if {$wire eq "" || $wire < $wire_ff} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set slews [lmap edge {rise fall} { get_property $load slew_max_$edge }]
            if {[lsearch -glob $slews *INF*] >= 0 || "" in $slews} continue
            if {[tcl::mathfunc::max {*}$slews] > $limit_ps} {
                puts [format "eco: %s slew %.1f ps at %s, wire %.1f fF" [get_full_name $net] \
                          [tcl::mathfunc::max {*}$slews] [get_full_name $load] $wire]
                lappend found [get_full_name $net]
                break
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Clock buffer sizing for the latest registers
# ------------------------------------------------------------------------------
# The latest of the top's own registers set the core tree's insertion and the port registers'
# skew: on top route 11 the latest, u_link2.req_stage[138], took the clock at 659 ps, 16 stages
# from the PLL, where a BUFx4 after 35 ps of wire took 42 ps. Each round finds the registers
# over the aim and upsizes, on each one's clock path, the stage that takes longest and has a
# larger master, where every register under it takes the clock after the port registers' mean,
# so that none becomes the earliest. Tried on top route 11's final database with its fill taken
# out, three rounds upsized eight stages and took the latest register from 659 to 621 ps, and
# setup from -40.0 to -48.9 ps ahead of the repair that follows here.
set clock_masters {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Late arrivals are read without the constraints' 5% late derate, as the insertion limit and
# the clock tree check count them.
proc late_arrival {pin} {
    set at [get_property $pin arrival_max_rise]
    if {$at eq "" || [string match *INF* $at]} { return "" }
    return [expr {$at / 1.05}]
}

# Register clock pins of the top reached by core_clk, with their late arrival.
proc register_arrivals {} {
    set arrivals [dict create]
    foreach pin [get_pins -hierarchical */* -filter "is_clock==1 && direction==input"] {
        if {![get_property $pin is_register_clock]} continue
        if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
        set at [late_arrival $pin]
        if {$at ne ""} { dict set arrivals [get_full_name $pin] $at }
    }
    return $arrivals
}

proc port_register_pins {} {
    set ends [concat [get_fanin -to [all_outputs] -flat -startpoints_only] \
                     [get_fanout -from [all_inputs] -flat -endpoints_only]]
    lsort -unique [lmap pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $ends] \
                                 -filter "is_clock==1 && direction==input"] { get_full_name $pin }]
}

# The clock buffers from a register's clock pin up to the first cell that is not one.
proc clock_path_buffers {pin_name} {
    set block [ord::get_db_block]
    set path {}
    set pin [get_pins $pin_name]
    while 1 {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] 0]
        if {$driver eq ""} break
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL" || ![string match BUF*_ASAP7_75t_* [[$inst getMaster] getName]]} break
        set input [get_pins [$inst getName]/A]
        lappend path [list $inst [expr {[late_arrival $driver] - [late_arrival $input]}]]
        set pin $input
    }
    return $path
}

# The earliest late arrival among the registers under a clock buffer.
proc subtree_earliest {inst arrivals} {
    set earliest 1e9
    set nets [list [[$inst findITerm Y] getNet]]
    for {set at 0} {$at < [llength $nets]} {incr at} {
        foreach iterm [[lindex $nets $at] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set name "[$load getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $arrivals $name]} {
                set earliest [expr {min($earliest, [dict get $arrivals $name])}]
            } elseif {[string match BUF*_ASAP7_75t_* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return $earliest
}

proc size_late_clock_paths {aim_ps rounds} {
    global block clock_masters
    set ports [port_register_pins]
    for {set round 1} {$round <= $rounds} {incr round} {
        set arrivals [register_arrivals]
        set port_times [lmap pin $ports { if {![dict exists $arrivals $pin]} continue; dict get $arrivals $pin }]
        set mean  [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
        set limit [expr {min($aim_ps, $mean + 25.0)}]
        set late  [dict filter $arrivals script {pin at} { expr {$at > $limit} }]
        puts [format "eco: clock round %d, latest %.1f ps, port mean %.1f ps, %d registers over %.1f ps" $round \
                  [tcl::mathfunc::max {*}[dict values $arrivals]] $mean [dict size $late] $limit]
        set swaps [dict create]
        foreach pin [dict keys $late] {
            set best ""
            set best_delay 0
            foreach stage [clock_path_buffers $pin] {
                lassign $stage inst delay
                # The tree's port skew buffers keep their delay (ODB-0368 stopped the stage).
                if {[$inst isDoNotTouch]} continue
                set index [lsearch $clock_masters [[$inst getMaster] getName]]
                if {$index < 0 || $index == [llength $clock_masters] - 1} continue
                if {$delay > $best_delay} { set best $inst; set best_delay $delay }
            }
            if {$best eq "" || [dict exists $swaps [$best getName]]} continue
            if {[subtree_earliest $best $arrivals] < $mean} continue
            set index [lsearch $clock_masters [[$best getMaster] getName]]
            dict set swaps [$best getName] [lindex $clock_masters [expr {$index + 1}]]
        }
        if {![dict size $swaps]} {
            puts "eco: clock round $round, no stage to upsize"
            break
        }
        global_route -start_incremental
        set touched {}
        dict for {name master} $swaps {
            set inst [$block findInst $name]
            puts "eco: clock stage $name [[$inst getMaster] getName] -> $master"
            $inst swapMaster [[ord::get_db] findMaster $master]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend touched [[$iterm getNet] getName] }
            }
        }
        detailed_placement
        foreach name [lsort -unique $touched] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route -top_routing_layer M7 -droute_time_limit 1800
        extract_for_timing 5_4_clock_$round
        report_stage "eco clock round $round"
    }
}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------
extract_for_timing 5_4_start
report_stage "eco start"
report_vt "eco start"

# ------------------------------------------------------------------------------
# 1 Hold padding
# ------------------------------------------------------------------------------
# 27 ps keeps the fast delay of the largest hold buffer (about 20 ps) and the stage's margin of
# 2 ps in hand, with some over for the wire that the buffer leaves.
# The nets to lay again go by name, since a later step can remove one.
global_route -start_incremental
set block   [ord::get_db_block]
set touched [lmap net [release_hold_padding 27.0] { $net getName }]
foreach load [move_loads_ahead 5.0] {
    lassign $load inst_name pin_name
    lappend touched [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getName]
}
detailed_placement
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -top_routing_layer M7 -droute_time_limit 1800
extract_for_timing 5_4_released
report_stage "eco released"

# ------------------------------------------------------------------------------
# 1b Hold padding on the ports' paths
# ------------------------------------------------------------------------------
# The AXI and descriptor ports count from the register clock pin nearest the mean arrival,
# with no credit for the clock path that it shares with the port register: with the 5%
# derates that costs about 50 ps of setup at SS, and hold needs about as much data delay at
# FF. Hold padding that the repairs left on the ports' paths then took the rest of their
# budgets: 95 ps of it on axi2_wready's shared fan-out on top route 23, where every end takes
# it, and 108 ps behind u_merge1.slot_q[500] on axi1_wdata[436] on top route 25, whose other
# input met hold with 10.6 ps to spare and no padding. Hold buffers on a failing setup path
# from or to these ports are taken out whatever their hold slack, and each of the inputs'
# ends that then misses hold at FF gets its own delay buffers at its pin, up to +12 ps where
# its setup slack allows; the repair on extracted wires pads the outputs.
proc port_hold_buffers {patterns} {
    set inputs  [get_ports -quiet -filter "direction==input" $patterns]
    set outputs [get_ports -quiet -filter "direction==output" $patterns]
    set names [dict create]
    foreach paths [list [find_timing_paths -from $inputs -corner slow -path_delay max -group_path_count 1000000 \
                             -endpoint_path_count 1 -slack_max 0] \
                        [find_timing_paths -to $outputs -corner slow -path_delay max -group_path_count 1000000 \
                             -endpoint_path_count 1 -slack_max 0]] {
        foreach end $paths {
            foreach pin [[$end path] pins] {
                set inst [get_cells -quiet -of_objects $pin]
                if {$inst eq ""} continue
                set name [get_full_name $inst]
                if {[string match hold* $name]} { dict set names $name 1 }
            }
        }
    }
    dict keys $names
}

proc take_out_hold_buffers {names} {
    set block   [ord::get_db_block]
    set touched {}
    set removed 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell eq "" || ![get_property $cell is_buffer]} continue
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {[llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
        set loads [lmap iterm [$output getITerms] { if {[$iterm getInst] eq $inst} continue; set iterm }]
        foreach iterm $loads {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $kept
        }
        foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        lappend touched [$input getName]
        incr removed
    }
    puts "eco: $removed of [llength $names] hold buffers on the ports' failing setup paths taken out"
    return $touched
}

proc route_again {touched} {
    set block [ord::get_db_block]
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -top_routing_layer M7 -droute_time_limit 1800
}

set port_patterns {axi* desc_*}
set input_ends [dict create]
foreach pin [get_fanout -from [get_ports -filter "direction==input" $port_patterns] -flat -endpoints_only] {
    dict set input_ends [get_full_name $pin] 1
}

global_route -start_incremental
set touched [take_out_hold_buffers [port_hold_buffers $port_patterns]]
detailed_placement
route_again $touched
extract_for_timing 5_4_ports_free
report_stage "eco ports free"

global_route -start_incremental
set touched [pad_hold fast 10.0 12.0 11.0 25.0 BUFx2_ASAP7_75t_R $input_ends]
detailed_placement
route_again $touched
extract_for_timing 5_4_ports_padded
report_stage "eco ports padded"

# ------------------------------------------------------------------------------
# 2 Threshold voltages
# ------------------------------------------------------------------------------
# The repairs that follow may take some SLVT cells again, so the swap aims 2 points under
# the limit.
relax_thresholds 40.0 [expr {$slvt_max - 2.0}]
report_vt "eco relaxed"

# ------------------------------------------------------------------------------
# 2b Clock stages of the latest registers
# ------------------------------------------------------------------------------
# Aim 630 ps, 20 ps inside the 650 ps insertion limit, or 25 ps after the port registers' mean.
size_late_clock_paths 630.0 6

# ------------------------------------------------------------------------------
# 3 Timing and limits on extracted wires
# ------------------------------------------------------------------------------
# Sign-off reads the scan enables' nets slower than the flow's extraction (359 ps against a
# 320 ps limit at u_link4, partial sign-off on top route 3), so slews keep 15% in hand. It also
# reads long clock wires 10 to 20% slower: with 2 ps of hold in hand, sign-off read -6.5 ps of
# hold at FF on 9 ends where the flow read +3.4 ps (top sign-off 10), so hold keeps 8 ps; on
# top route 13 that left setup where it was (-43.0 against -42.9 ps) with 33 fewer cells.
repair_on_routes $rules 8.0 15
report_stage "eco repaired"
set share [report_vt "eco repaired"]

# Hold once more in a plain round, where the repair above left a miss. On top route 4 that
# repair took all three of its rounds back, with hold at -7.5 ps. Only ends that miss hold are
# padded, so the margin lies just under 0 ps: at 2 ps the round put 23,086 hold buffers on ends
# that met hold narrowly, and at 0 ps 21,054, to mend 21 that missed. Limits are not repaired
# again here: limit repair buffers long wires without timing them, and after the detailed
# route it put wire buffers in series on the write-back nets from slice 2, which took setup
# from -36.0 to -160.0 ps (top trial 10), and to -153.2 ps with a setup repair between the
# two repairs (top trial 11).
if {[worst_slack -min -corner fast] < 0} {
    extract_for_timing 5_4_repaired
    global_route -start_incremental
    repair_timing -hold -hold_margin -0.5
    detailed_placement
    global_route -end_incremental
    detailed_route -top_routing_layer M7 -droute_time_limit 1800
    extract_for_timing 5_4_held
    report_stage "eco held"
} else {
    puts "eco: hold met after the repair on extracted wires, no plain round"
}

# Cells that the repair took to SLVT go back where slack allows; the wires stay.
if {$share > $slvt_max - 0.5} {
    relax_thresholds 25.0 [expr {$slvt_max - 1.0}]
    report_vt "eco relaxed again"
}

# A net that crosses a slice takes no buffer on the way, so the slew at its far end rests on
# its wire. On top route 10, net31919 crossed slice 2 on 156 um of M7 from a BUFx12f: the flow
# read 275 ps at its load and sign-off 357 ps against 320 ps (top sign-off 7), and it was the
# only load over 240 ps on top route 11. A net with a load over 75% of the 320 ps limit gets M7
# at 0.16 um, the kit's next width, with a fifth of the resistance, and is routed again.
set wide_nets [slow_wire_nets 240.0 20.0]
if {[llength $wide_nets]} {
    create_ndr -name wide_m7 -width {M7 0.16} -spacing {M7 0.032}
    global_route -start_incremental
    foreach name $wide_nets {
        assign_ndr -ndr wide_m7 -net $name
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        # a load connected again marks the net for the incremental global route
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental
    detailed_route -top_routing_layer M7 -droute_time_limit 1800
    extract_for_timing 5_4_widened
    report_stage "eco widened"
    puts "eco: [llength $wide_nets] nets on wide M7, loads over 240 ps after: [llength [slow_wire_nets 240.0 20.0]]"
} else {
    puts "eco: no load over 240 ps, no wide wire"
}

repair_scan_enable 15
report_stage "eco scan enable"

# ------------------------------------------------------------------------------
# 4 Shift hold
# ------------------------------------------------------------------------------
# Sign-off times scan shift, where the scan-in pins come in, and the repairs above time only the
# functional mode. Both modes are timed from here on, and the ends that still miss shift hold
# are padded to +8 ps, where their setup slack allows: at +3 ps, sign-off read -0.7 ps on one
# end where the flow read +3.2 ps (top sign-off 18), the same 10 to 20% on long clock wires
# as in the functional mode. The functional ends that the repairs left under 8 ps at FF
# (the AXI write responses into the merges, 2.3 to 7.3 ps on top route 16, where sign-off read
# -6.0 ps on axi2_bvalid with 19 ps more latency to the merge) are padded to +16 ps. A BUFx2 adds 11 ps or more at FF and up
# to 25 ps at SS. On top route 8 the 1,144 ends that missed were all held inputs' paths to D
# pins, none a scan-in pin, and 891 of them had too little setup slack for one buffer.
define_modes
extract_for_timing 5_4_modes
report_stage "eco both modes"
global_route -start_incremental
set touched [pad_hold {shift_slow shift_fast} 8.0 8.0 11.0 25.0 BUFx2_ASAP7_75t_R]
lappend touched {*}[pad_hold fast 8.0 16.0 11.0 25.0 BUFx2_ASAP7_75t_R]
detailed_placement
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -top_routing_layer M7 -droute_time_limit 1800
extract_for_timing 5_4_padded
report_stage "eco shift padded"

puts "eco: router violations [route_closing_pass]"
write_db $build/5_4_eco.odb

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's LEF has no antenna rules, so this finds nothing on ASAP7 as it stands.
set antennas [check_antennas -report_file $build/5_route_antenna.rpt]
puts "route: antenna violations $antennas"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# The top's rows are mostly empty, and the two filler sizes alone took 12.7 million cells
# (top route 2). Decaps fill first, largest first. A gap takes the threshold of the cells beside
# it, so each size is given in all three: with RVT decaps alone, 3.5 million LVT and SLVT
# fillers remained. The kit has no Liberty view of the decaps, so power reports leave their
# leakage out, and a quarter of their area is LVT or SLVT.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# The fillers must add no marker. The check's report holds the markers of the final layout.
detailed_route -check_only -top_routing_layer M7 -output_drc $build/6_final_drc.rpt

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the router's patches.
write_db  $build/6_final.odb
write_def $build/6_final.def

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so a single SPEF serves the slow and the fast corner.
extract_parasitics -ext_model_file $rules -allow_connection_faults
write_spef $build/6_final.spef
read_spef $build/6_final.spef

# The final figures give scan shift's hold too, timed as sign-off times it. A general hold
# repair in both modes was tried here and not kept: with shift's hold repaired on the routed
# database as well, setup ended at -54.1 ps against -40.9 ps, and shift hold at -21.0 ps
# against -22.4 ps (top trial 13).
read_spef $build/6_final.spef
read_constraints

report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/6_final_setup.rpt
report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0 > $build/6_final_ends.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/6_final_hold.rpt
report_checks -corner shift_slow -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/6_final_shift_hold_slow.rpt
report_checks -corner shift_fast -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/6_final_shift_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_drv.rpt
report_clock_levels
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_stage "route"
report_vt "route"
