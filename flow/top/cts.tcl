# ==============================================================================
# cts.tcl: top port buffers, clock tree and repair
# ==============================================================================

source flow/top/read.tcl
source flow/top/figures.tcl
read_stage 3_place
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $platform/rcx_patterns.rules
unset_dont_use [get_lib_cells */SDFHx*]

# The platform's clock estimate is that of a thin lower layer; the trunks run on M5 and up.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pll   [lindex [instances_of pll_core] 0]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every switching port must meet buffers alone. A port that meets other cells gets a buffer
# of its own beside its pin, kept from later repair. The port's name stays with the port on
# the outer net and the inner net is renamed, so that a netlist or DEF read by name joins the
# port to its buffer. The forwarded clocks count too: fwd_clk_lnk0 is the core clock net
# itself, straight from the bypass mux.
proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set cells [lmap iterm [$net getITerms] { if {$output != [$iterm isOutputSignal]} continue; $iterm getInst }]
    if {![llength $cells]} continue
    if {[lsearch -glob [lmap inst $cells { [$inst getMaster] getType }] CORE_TIE*] >= 0} continue
    if {![llength [lmap inst $cells { if {[is_buffer $inst]} continue; set inst }]]} {
        foreach inst $cells { $inst setDoNotTouch 1 }
        continue
    }

    $net rename port_inner_$added
    set outer  [odb::dbNet_create $block [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_master port_buffer_$added]
    $bterm disconnect
    $bterm connect $outer
    if {$output} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $outer
    } else {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr added
}
puts "cts: $added port buffers added"

# ------------------------------------------------------------------------------
# Bypass mux at the PLL
# ------------------------------------------------------------------------------
# The mux after clk_out is the root of the core tree. It is fixed just outside the PLL's
# keep-out, level with clk_out, so that the PLL's output wire runs straight down the M4
# corridor and the tree starts at the PLL.
set clock_out [$pll findITerm clk_out]
set mux_pins  [lmap iterm [[$clock_out getNet] getITerms] { if {[$iterm getInst] eq $pll} continue; set iterm }]
set mux       [lsort -unique [lmap iterm $mux_pins { $iterm getInst }]]
if {[llength $mux] != 1} { error "cts: clk_out drives [llength $mux] cells, expected the bypass mux alone" }
lassign [$clock_out getAvgXY] found out_x out_y
set keep_left [expr {[[$pll getBBox] xMin] - round(8.0 * $dbu)}]
set mux_row NULL
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $out_y || [$box yMax] <= $out_y || [$box xMax] > $keep_left} continue
    if {$mux_row eq "NULL" || [$box xMax] > [[$mux_row getBBox] xMax]} { set mux_row $row }
}
if {$mux_row eq "NULL"} { error "cts: no row beside the PLL for the bypass mux" }
set box  [$mux_row getBBox]
set site [$mux_row getSpacing]
set x    [expr {[$box xMax] - round(2.0 * $dbu) - [[$mux getMaster] getWidth]}]
# A fence may have taken the mux into its group by its loads; beside the PLL it stands
# outside that fence, and the placement check failed on the region (top route 15).
if {[$mux getGroup] ne "NULL"} { [$mux getGroup] removeInst $mux }
$mux setOrient    [$mux_row getOrient]
$mux setLocation  [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
$mux setPlacementStatus FIRM
puts [format "cts: bypass mux %s at %.1f, %.1f" [$mux getName] [expr {[lindex [$mux getLocation] 0] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}]]

# ------------------------------------------------------------------------------
# Scan clock repeaters
# ------------------------------------------------------------------------------
# In shift, scan_clk comes to the bypass mux from its pin on the west edge, about 450 um
# away, and the port buffer alone drove that wire. After the tree the mux's arc from it took
# 504 ps early and 772 ps late at the fast corner, where clk_out's took 27 and 34. The port
# budgets count from one register's clock pin, with no credit for the path that it shares
# with the register that captures, so that spread comes on top of every held input's hold
# check in shift (-39.7 ps at SS, sign-off's run on top route 6). A chain of strong buffers,
# placed on the straight line from the port buffer to the mux, carries the clock there with
# sharp edges. Its nets are clock nets, so that they route on the clock layers. On the
# final layout, shift hold as the flow times it went from -56.3 and -34.9 ps (slow, fast; top
# route 6) to -21.1 and -22.4 ps (top route 7).
proc scan_clock_repeaters {mux step_um cell} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm scan_clk] getNet]
    set port_buffer NULL
    foreach iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set port_buffer [$iterm getInst] } }
    if {$port_buffer eq "NULL"} { error "cts: scan_clk meets no port buffer" }
    set scan_net [[$port_buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$scan_net getITerms] {
        if {[$iterm getInst] eq $mux} { lappend loads [get_pins [$mux getName]/[[$iterm getMTerm] getName]] }
    }
    if {![llength $loads]} { error "cts: scan_clk does not reach the bypass mux [$mux getName]" }

    lassign [[$port_buffer findITerm Y] getAvgXY] found x0 y0
    lassign [[lindex [$mux getITerms] 0] getAvgXY] found x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set count  [expr {max(1, int(ceil($length / $step_um)) - 1)}]
    set blocks [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getBBox }]

    set chain {}
    for {set k $count} {$k >= 1} {incr k -1} {
        set x [expr {($x0 + ($x1 - $x0) * $k / ($count + 1.0)) / $dbu}]
        set y [expr {($y0 + ($y1 - $y0) * $k / ($count + 1.0)) / $dbu}]
        foreach box $blocks {
            if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                error [format "cts: scan clock repeater at %.1f, %.1f falls on a block" $x $y]
            }
        }
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
                        -buffer_name scan_clk_rep -net_name scan_clk_rep]
        set inst [$block findInst [get_full_name $buffer]]
        [[$inst findITerm Y] getNet] setSigType CLOCK
        set loads [list [get_pins [get_full_name $buffer]/A]]
        lappend chain [get_full_name $buffer]
    }
    $scan_net setSigType CLOCK
    foreach name $chain { set_dont_touch [get_cells $name] }
    puts [format "cts: %d scan clock repeaters over %.0f um: %s" $count $length [join $chain { }]]
}

# Every 100 um, about 25 ps a stage at the fast corner after the tree.
scan_clock_repeaters $mux 100.0 BUFx12f_ASAP7_75t_SL

detailed_placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# Follows a clock from its source through single cells (port buffers, clock muxes) to the net
# where it fans out.
proc fanout_net {net} {
    while 1 {
        set loads [lsort -unique [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; $iterm getInst }]]
        if {[llength $loads] != 1} { return $net }
        set master [[lindex $loads 0] getMaster]
        if {[$master isBlock] || [$master isSequential]} { return $net }
        set outputs [lmap iterm [[lindex $loads 0] getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} { return $net }
        set net [[lindex $outputs 0] getNet]
    }
}

# The trees start behind the clock muxes. Built from the PLL's pin, the core tree took two
# buffers ahead of the bypass mux, one for each of its inputs on clk_out (40 ps). The
# reference keeps its two nets, the port's and the PLL pin's, as before.
set core_net     [fanout_net [[$mux findITerm Y] getNet]]
set ring_net     [fanout_net [[$block findBTerm ring_clk] getNet]]
set ref_port_net [[$block findBTerm ref_clk] getNet]
set ref_pin_net  [fanout_net $ref_port_net]
set tree_nets    [lmap net [list $core_net $ring_net $ref_port_net $ref_pin_net] { $net getName }]
puts "cts: tree nets $tree_nets"

# The slices are sinks whose own tree is in their Liberty view (max_clock_tree_path), and the
# builder balances their pins against the top's flops with it. The tree is built without
# looking at the data paths: built with them, it shifted every sink about 120 ps later for
# skew on purpose. Its stages may stand 250 um apart. At 150 um the 24 um channels let the
# builder keep every stage short, and the core tree took 27 levels and 800 ps. The slew aim
# keeps the flops' clock slew, 83 ps at the slow corner without it, toward sign-off's 60 ps
# at the typical one.
clock_tree_synthesis \
    -clk_nets  $tree_nets \
    -root_buf  BUFx24_ASAP7_75t_SL \
    -buf_list  {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -max_skew  40 \
    -max_slew  50 \
    -distance_between_buffers 250 \
    -apply_ndr half \
    -no_timing
detailed_placement
write_db $build/4_1_tree.odb

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets count from the register clock pin nearest the mean arrival, which the
# constraints pick as they are read: they are read again once the tree's wires are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/inr_top.sdc

# ------------------------------------------------------------------------------
# Forwarded clocks
# ------------------------------------------------------------------------------
# The builder balances each forwarding cell's input like a register's clock pin, so the port
# would trail its interface's registers by the cell and the port wire (30 to 55 ps at the slow
# corner). Each cell's input moves to the tree net near it that puts the port closest to the
# registers' mean arrival, tried one net at a time and measured at both corners. Where every
# net nearby is too early or too late, the cell takes the latest early one through up to eight
# delay buffers beside it: on top route 16 the latest early net for fwd_clk_lnk3 was 149 ps
# early at the slow corner, two buffers left it 100 ps early, and the port stayed on a net that
# made it 19.5 ps late (21.8 ps at sign-off, against 20 ps). The cells and their delay buffers are fixed where they stand,
# because legalization after the hold repair moved them up to 35 um away from their ports and
# made the ports up to 14 ps later.
proc clock_arrival {pin clock} {
    set head  "($clock ^) r "
    set times {}
    foreach corner {slow fast} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            dict set times $corner [expr {($early + $late) / 2}]
        }
    }
    return $times
}

proc interface_arrival {interface} {
    set outputs [get_ports -quiet -filter "direction==output" ${interface}_*]
    set inputs  [get_ports -quiet -filter "direction==input" ${interface}_*]
    set ends    [concat [get_fanin -to $outputs -flat -startpoints_only] [get_fanout -from $inputs -flat -endpoints_only]]
    set sums    {slow 0.0 fast 0.0}
    set count   0
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $ends] -filter "is_clock==1 && direction==input"] {
        set times [clock_arrival $pin core_clk]
        if {[dict size $times] != 2} continue
        dict for {corner time} $times { dict set sums $corner [expr {[dict get $sums $corner] + $time}] }
        incr count
    }
    if {!$count} { error "cts: no register of ${interface}_* on core_clk" }
    dict map {corner sum} $sums { expr {$sum / $count} }
}

proc phase_offset {port mean} {
    set phase [clock_arrival [sta::get_port_pin [get_ports $port]] $port]
    if {[dict size $phase] != 2} { error "cts: $port has no clock arrival" }
    dict map {corner time} $phase { expr {$time - [dict get $mean $corner]} }
}

proc worst_offset {offset} {
    tcl::mathfunc::max {*}[lmap time [dict values $offset] { expr {abs($time)} }]
}

proc all_early {offset} {
    expr {[tcl::mathfunc::max {*}[dict values $offset]] < 0}
}

proc describe {offset} {
    join [lmap {corner time} $offset { format "%s %+5.1f" $corner $time }] "  "
}

proc move_input {input net} {
    set inst [$input getInst]
    $inst setDoNotTouch 0
    $input disconnect
    $input connect $net
    $inst setDoNotTouch 1
    estimate_parasitics -placement
}

# Ranks the tree nets within reach of the cell by the miss that the arrival at their nearest
# pin predicts. The wire to the cell comes on top, so each candidate is measured in turn.
proc candidates {cell nets reach arrival offset} {
    lassign [[$cell findITerm A] getAvgXY] found x y
    set ranked {}
    foreach net $nets {
        set nearest ""
        set gap $reach
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $cell} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$distance <= $gap} { set gap $distance; set nearest $iterm }
        }
        if {$nearest eq ""} continue
        set times [clock_arrival [get_pins [[$nearest getInst] getName]/[[$nearest getMTerm] getName]] core_clk]
        if {[dict size $times] != 2} continue
        set miss [tcl::mathfunc::max {*}[lmap corner {slow fast} {
            expr {abs([dict get $times $corner] - [dict get $arrival $corner] + [dict get $offset $corner])} }]]
        lappend ranked [list $miss $net]
    }
    lsort -real -index 0 $ranked
}

# Forwarding cells
set forwarding {}
foreach port [lsort [lmap port [get_ports fwd_clk_*] { get_full_name $port }]] {
    set drivers [lmap iterm [[[$block findBTerm $port] getNet] getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
    if {[llength $drivers] != 1} { error "cts: $port has [llength $drivers] drivers, expected its forwarding cell alone" }
    dict set forwarding $port [lindex $drivers 0]
    [lindex $drivers 0] setPlacementStatus FIRM
}

# Core tree nets
set core_tree [list [[$mux findITerm Y] getNet]]
for {set index 0} {$index < [llength $core_tree]} {incr index} {
    foreach iterm [[lindex $core_tree $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst in [dict values $forwarding]} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend core_tree $output }
    }
}

# Four nets are tried from within 60 um, and four more from within 150 um if none came within
# 10 ps at both corners.
set delay_masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set delay_buffers {}
dict for {port cell} $forwarding {
    set input    [$cell findITerm A]
    set mean     [interface_arrival [string range $port 8 end]]
    set offset   [phase_offset $port $mean]
    set arrival  [clock_arrival [get_pins [$cell getName]/A] core_clk]
    set best_net [$input getNet]
    set best     $offset
    set tried    [list $best_net]
    set early    {}
    foreach reach {60 150} {
        if {[worst_offset $best] <= 10} break
        set count 0
        foreach entry [candidates $cell $core_tree [expr {round($reach * $dbu)}] $arrival $offset] {
            set net [lindex $entry 1]
            if {$net in $tried} continue
            lappend tried $net
            move_input $input $net
            set trial [phase_offset $port $mean]
            puts "cts trial: $port on [$net getName], [describe $trial]"
            if {[all_early $trial]} { lappend early [list [worst_offset $trial] $net] }
            if {[worst_offset $trial] < [worst_offset $best]} { set best $trial; set best_net $net }
            if {[worst_offset $best] <= 5 || [incr count] == 4} break
        }
    }
    if {[$input getNet] ne $best_net} { move_input $input $best_net }

    # Delay buffers, each of the master that brings the port closest. They stay only if the
    # port ends closer than on the best net without them.
    if {[worst_offset $best] > 10 && [llength $early]} {
        set direct      $best
        set direct_net  $best_net
        set first_delay [llength $delay_buffers]
        move_input $input [lindex [lsort -real -index 0 $early] 0 1]
        lassign [$cell getLocation] x y
        set delays 0
        while {[worst_offset [set now [phase_offset $port $mean]]] > 10 && [all_early $now] && $delays < 8} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 0]] ${port}_delay_$delays]
            set net    [odb::dbNet_create $block ${port}_delay_${delays}_net]
            set source [$input getNet]
            $cell setDoNotTouch 0
            $input disconnect
            $input connect $net
            $cell setDoNotTouch 1
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend delay_buffers $buffer
            set chosen ""
            foreach name $delay_masters {
                $buffer swapMaster [[ord::get_db] findMaster $name]
                estimate_parasitics -placement
                set trial [phase_offset $port $mean]
                puts "cts trial: $port through [expr {$delays + 1}] delay buffers, $name, [describe $trial]"
                if {$chosen eq "" || [worst_offset $trial] < [worst_offset $now]} { set now $trial; set chosen $name }
            }
            $buffer swapMaster [[ord::get_db] findMaster $chosen]
            $buffer setDoNotTouch 1
            estimate_parasitics -placement
            incr delays
        }
        set best     [phase_offset $port $mean]
        set best_net [$input getNet]
        if {[worst_offset $best] >= [worst_offset $direct]} {
            set added [lrange $delay_buffers $first_delay end]
            set nets  [lmap buffer $added { [$buffer findITerm Y] getNet }]
            $cell setDoNotTouch 0
            foreach buffer $added { $buffer setDoNotTouch 0 }
            foreach buffer $added { odb::dbInst_destroy $buffer }
            foreach net $nets { odb::dbNet_destroy $net }
            $cell setDoNotTouch 1
            set delay_buffers [lrange $delay_buffers 0 [expr {$first_delay - 1}]]
            move_input $input $direct_net
            set best     [phase_offset $port $mean]
            set best_net $direct_net
        }
    }
    puts [format "cts: forwarded %-13s on %-32s %s  (on the leaf %s)" $port [$best_net getName] [describe $best] [describe $offset]]
}

# Delay buffers legalized
detailed_placement
foreach buffer $delay_buffers { $buffer setPlacementStatus FIRM }
estimate_parasitics -placement
dict for {port cell} $forwarding {
    puts [format "cts: forwarded %-13s placed, %s" $port [describe [phase_offset $port [interface_arrival [string range $port 8 end]]]]]
}

# ------------------------------------------------------------------------------
# Port registers at the mean arrival
# ------------------------------------------------------------------------------
# The port budgets count from the register clock pin nearest the mean arrival of the top's
# registers. A port register clocked before that pin loses the difference from its input
# paths' setup, and its output paths need as much more hold padding, which then costs them
# setup too. The registers that an AXI or descriptor port reaches or leaves are moved, leaf by
# leaf, behind delay buffers until they stand within 10 ps of the mean at both corners. Each
# round adds one buffer ahead of each leaf that is still early, of the master that brings it
# closest. On top route 25 the builder left these leaves between 14 ps early and 17 ps late
# at the slow corner, and 18 of 539 leaves took a buffer.
proc port_register_leaves {patterns} {
    set inputs  [get_ports -quiet -filter "direction==input" $patterns]
    set outputs [get_ports -quiet -filter "direction==output" $patterns]
    set ends    [concat [get_fanin -to $outputs -flat -startpoints_only] [get_fanout -from $inputs -flat -endpoints_only]]
    set block   [ord::get_db_block]
    set leaves  [dict create]
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $ends] -filter "is_clock==1 && direction==input"] {
        set name [get_full_name $pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net   [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend leaves [$net getName] $name
    }
    return $leaves
}

# The leaf's registers differ by a few picoseconds at most: up to four of them are measured.
proc mean_offset {pins means} {
    set sums {slow 0.0 fast 0.0}
    set count 0
    set step [expr {max(1, [llength $pins] / 4)}]
    for {set k 0} {$k < [llength $pins]} {incr k $step} {
        set pin [lindex $pins $k]
        set times [clock_arrival [get_pins $pin] core_clk]
        if {[dict size $times] != 2} continue
        dict for {corner time} $times { dict set sums $corner [expr {[dict get $sums $corner] + $time}] }
        incr count
    }
    if {!$count} { return {} }
    dict map {corner sum} $sums { expr {$sum / $count - [dict get $means $corner]} }
}

proc balance_port_registers {patterns masters tolerance rounds} {
    set block  [ord::get_db_block]
    set means  [dict create slow [mean_clock_arrival core_clk slow] fast [mean_clock_arrival core_clk fast]]
    puts [format "cts: mean register arrival slow %.1f ps, fast %.1f ps" [dict get $means slow] [dict get $means fast]]
    set leaves [port_register_leaves $patterns]
    # Each entry: leaf net, the port registers' clock pins, and the input pin that a new
    # buffer drives (the registers at first, then the last buffer's input).
    set open {}
    dict for {net pins} $leaves {
        set offset [mean_offset $pins $means]
        if {![llength $offset]} continue
        puts "cts: port leaf $net, [llength $pins] registers, [describe $offset]"
        if {[all_early $offset] && [worst_offset $offset] > $tolerance} { lappend open [list $net $pins $pins $offset] }
    }
    set added {}
    for {set round 1} {$round <= $rounds && [llength $open]} {incr round} {
        set placed {}
        foreach entry $open {
            lassign $entry net pins loads offset
            set xs {}; set ys {}
            foreach pin $loads {
                set inst  [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
                lassign [$inst getLocation] x y
                lappend xs $x; lappend ys $y
            }
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set name   port_skew_[llength $added]
            set buffer [insert_buffer -buffer_cell [lindex $masters 0] -load_pins [get_pins $loads] \
                            -location [list $x $y] -buffer_name $name -net_name $name]
            set inst   [$block findInst [get_full_name $buffer]]
            [[$inst findITerm Y] getNet] setSigType CLOCK
            lappend added $inst
            lappend placed [list $net $pins [list [get_full_name $buffer]/A] $offset $inst]
        }
        # Each new buffer takes the master that brings its registers closest to the mean,
        # every master tried on all of this round's buffers at once.
        set best [dict create]
        foreach master $masters {
            foreach entry $placed { [lindex $entry 4] swapMaster [[ord::get_db] findMaster $master] }
            estimate_parasitics -placement
            foreach entry $placed {
                lassign $entry net pins loads before inst
                set trial [worst_offset [mean_offset $pins $means]]
                if {![dict exists $best $net] || $trial < [lindex [dict get $best $net] 1]} { dict set best $net [list $master $trial] }
            }
        }
        foreach entry $placed {
            [lindex $entry 4] swapMaster [[ord::get_db] findMaster [lindex [dict get $best [lindex $entry 0]] 0]]
        }
        estimate_parasitics -placement
        set open {}
        foreach entry $placed {
            lassign $entry net pins loads before inst
            set offset [mean_offset $pins $means]
            puts "cts: port leaf $net round $round, [[$inst getMaster] getName], [describe $offset]"
            if {[all_early $offset] && [worst_offset $offset] > $tolerance} { lappend open [list $net $pins $loads $offset] }
        }
    }
    foreach inst $added { set_dont_touch [get_cells [$inst getName]] }
    puts "cts: [llength $added] port skew buffers, [llength $open] leaves still early"
    return $added
}

set port_skew [balance_port_registers {axi* desc_*} {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} 10.0 4]
detailed_placement
estimate_parasitics -placement

report_clock_levels
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_stage "cts built"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set before [cell_names]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 8
release_new_cells $before

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

write_db  $build/4_cts.odb
write_def $build/4_cts.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# The netlist and the estimated parasitics (one SPEF a corner, 4_cts_slow.spef and
# 4_cts_fast.spef) let the flat clock check judge the tree before routing.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build/4_cts.v

# The estimate leaves out nets held constant, which the flat check would find without
# parasitics, so the test ports' case analysis is lifted while the SPEF is written.
set test_ports [get_ports {test_mode scan_en scan_clk}]
unset_case_analysis $test_ports
estimate_parasitics -placement -spef_file $build/4_cts.spef
set_case_analysis 0 $test_ports
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/4_cts_setup.rpt
report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0 > $build/4_cts_ends.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_cts_drv.rpt
report_clock_levels
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_stage "cts"
