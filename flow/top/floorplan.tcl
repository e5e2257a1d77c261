# ==============================================================================
# floorplan.tcl: top outline, slices, PLL, pins and taps
# ==============================================================================

source flow/top/read.tcl
read_stage netlist

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up   {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
set slices [dict create]
foreach inst [instances_of inr_slice] {
    if {![regexp {slice\D*(\d+)} [$inst getName] -> index]} {
        error "cannot read the slice number of [$inst getName]"
    }
    dict set slices $index $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
    error "expected slices 0 to 7, found [dict keys $slices]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# An L: the link-layer neighbour fills the northeast notch, half the width and 60% of the
# height. Each leg holds a two-by-two block of slices, and the bands around the blocks set
# the rest.
set core_margin  2.16
# The write-back buses of the facing slice rows need the tracks of 24 um channels, since
# 12 um overflowed at global route (top route 1).
set channel      24.0
set side_margin  9.0
set link_band    18.0
set axi_band     40.0
set south_band   92.0
set north_least  92.0
set x_grid       0.432
set y_grid       0.27

set block_width  [expr {2 * $slice_width + $channel}]
set block_height [expr {2 * $slice_height + $channel}]
set notch_x      [snap_up [expr {$block_width + 2 * $side_margin}] 10.0]
set south_leg    [expr {$link_band + $block_height + $axi_band}]
set die_height   [snap_up [expr {max($south_leg / 0.4, ($block_height + $south_band + $north_least) / 0.6)}] 10.0]
set die_width    [expr {2 * $notch_x}]
set notch_y      [expr {0.4 * $die_height}]

set die_outline [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y \
                      $notch_x $die_height  0 $die_height]
set m $core_margin
set core_outline [list $m $m  [expr {$die_width - $m}] $m \
                       [expr {$die_width - $m}] [expr {$notch_y - $m}] \
                       [expr {$notch_x - $m}] [expr {$notch_y - $m}] \
                       [expr {$notch_x - $m}] [expr {$die_height - $m}] \
                       $m [expr {$die_height - $m}]]
puts [format "outline: slices %.1f x %.1f um, die %.1f x %.1f um, notch at %.1f, %.1f" \
          $slice_width $slice_height $die_width $die_height $notch_x $notch_y]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Slice placement
# ------------------------------------------------------------------------------
proc place_slice {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# The slice is no whole number of M5 pitches wide, so mirrored about y its M5 pins fall between
# the top's tracks, and detailed routing found no access to 844 of them. A slice mirrored about
# y moves east by the part of a pitch that puts them back on the tracks.
set m5_offset 0.012
set m5_pitch  0.048
proc mirror_shift {x} {
    global m5_offset m5_pitch slice_width dbu
    set shift [expr {fmod(2 * $m5_offset - $slice_width - $x, $m5_pitch)}]
    if {$shift < 0} { set shift [expr {$shift + $m5_pitch}] }
    expr {round($shift * $dbu) / double($dbu)}
}

# West leg, north of the corner: slices 0 and 1 above, 3 and 2 below, the lower row flipped
# so that its link edge faces the south band. Both rows' write-back pins face the channel
# between them, and the buses of both rows run south over the lower row, on M7 alone. The upper
# row is mirrored about y, so that its write-back pins stand over the other half of the lower
# slice from the lower slice's own: unmirrored, both buses, over 1,200 wires, crossed the same
# 90 um of the lower slice, and the global route overflowed there (top routes 16 to 22).
set west_x   [snap_down [expr {($notch_x - $block_width) / 2}] $x_grid]
set east_x   [snap_down [expr {$west_x + $slice_width + $channel}] $x_grid]
set lower_y  [snap_up [expr {$notch_y + $south_band}] $y_grid]
set upper_y  [snap_down [expr {$lower_y + $slice_height + $channel}] $y_grid]
place_slice [dict get $slices 0] [expr {$west_x + [mirror_shift $west_x]}] $upper_y MY
place_slice [dict get $slices 1] [expr {$east_x + [mirror_shift $east_x]}] $upper_y MY
place_slice [dict get $slices 3] $west_x $lower_y MX
place_slice [dict get $slices 2] $east_x $lower_y MX

# South leg, under the notch: slices 5 and 7 above take their links straight down past the
# link registers' band, and the mirrored lower row 4 and 6 takes them over the half of the
# upper slice without link pins.
set west_x   [snap_down [expr {$notch_x + ($notch_x - $block_width) / 2}] $x_grid]
set east_x   [snap_down [expr {$west_x + $slice_width + $channel}] $x_grid]
set upper_y  [snap_down [expr {$notch_y - $link_band - $slice_height}] $y_grid]
set lower_y  [snap_up [expr {$upper_y - $channel - $slice_height}] $y_grid]
place_slice [dict get $slices 5] $west_x $upper_y R0
place_slice [dict get $slices 7] $east_x $upper_y R0
place_slice [dict get $slices 4] [expr {$west_x + [mirror_shift $west_x]}] $lower_y MY
place_slice [dict get $slices 6] [expr {$east_x + [mirror_shift $east_x]}] $lower_y MY

# ------------------------------------------------------------------------------
# PLL
# ------------------------------------------------------------------------------
# At the notch corner, with an 8 um ring that holds no cell and no signal wire on M1 to M7.
# The die goes on north and east of the corner, so the ring's outer corner meets the notch's
# and the whole ring lies inside the die.
set keep_out 8.0
set pll [lindex [instances_of pll_core] 0]
set pll_width  [expr {[[$pll getMaster] getWidth] / double($dbu)}]
set pll_height [expr {[[$pll getMaster] getHeight] / double($dbu)}]
set pll_x [snap_down [expr {$notch_x - $keep_out - $pll_width}] $x_grid]
set pll_y [snap_down [expr {$notch_y - $keep_out - $pll_height}] 2.16]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus FIRM

set keep_box [list [expr {$pll_x - $keep_out}] [expr {$pll_y - $keep_out}] \
                   [expr {$pll_x + $pll_width + $keep_out}] [expr {$pll_y + $pll_height + $keep_out}]]
create_blockage -region $keep_box

proc obstruct {layer box} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}

# The PLL's pins are on M4 at its west edge: M4 stays open in a corridor of the keep-out in
# front of them, which ends at the PLL, so that no other net can pass through it.
set pin_low  1e9
set pin_high -1e9
foreach iterm [$pll getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set pin_low  [expr {min($pin_low,  [$box yMin] / double($dbu))}]
    set pin_high [expr {max($pin_high, [$box yMax] / double($dbu))}]
}
lassign $keep_box keep_x1 keep_y1 keep_x2 keep_y2
set corridor_low  [expr {$pin_low - 1.0}]
set corridor_high [expr {$pin_high + 1.0}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer eq "M4"} {
        obstruct M4 [list $keep_x1 $keep_y1 $keep_x2 $corridor_low]
        obstruct M4 [list $keep_x1 $corridor_high $keep_x2 $keep_y2]
        obstruct M4 [list $pll_x $corridor_low $keep_x2 $corridor_high]
    } else {
        obstruct $layer $keep_box
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set track(M4) {0.012 0.048}
set track(M5) {0.012 0.048}

proc on_track {value layer} {
    lassign $::track($layer) offset pitch
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    }
    return $names
}

# A column of pins on a vertical edge (M4) or a row on a horizontal edge (M5), in list order.
# Each pin is drawn wholly inside the die, inset from the edge by the given amount, and inward
# is +1 or -1 along the axis across the edge. The router takes the notch as an obstruction of
# wide metal: pins centred on its edges stood half in it (5,073 markers in top route 2), pins
# that ended on its edges touched it (10,146 markers), and pins 0.048 um short of it broke the
# kit's 0.072 um spacing to wide metal (5,073 markers). Pins there stop 0.096 um short of it.
set pin_length  0.192
set pin_width   0.024
set notch_inset 0.096
proc pin_column {names x y step inward {inset 0.0}} {
    set x [expr {$x + $inward * ($inset + $::pin_length / 2)}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x [on_track $y M4]] \
            -pin_size [list $::pin_length $::pin_width]
        set y [expr {$y + $step}]
    }
    return $y
}
proc pin_row {names x y step inward {inset 0.0}} {
    set y [expr {$y + $inward * ($inset + $::pin_length / 2)}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list [on_track $x M5] $y] \
            -pin_size [list $::pin_width $::pin_length]
        set x [expr {$x + $step}]
    }
    return $x
}

proc link_ports {port} {
    port_names [list lnk${port}_req_* lnk${port}_rsp_* lnk${port}_active fwd_clk_lnk${port}]
}

# -------- Links 0 to 3, the notch's west-facing side, north to south --------
set pin_step 0.096
set y [expr {$die_height - $core_margin}]
foreach port {0 1} {
    set y [pin_column [link_ports $port] $notch_x $y -$pin_step -1 $notch_inset]
}
set ref_y [expr {$notch_y + 1.0}]
set y [expr {$ref_y + 6.0 + ([llength [link_ports 2]] + [llength [link_ports 3]]) * $pin_step}]
foreach port {2 3} {
    set y [pin_column [link_ports $port] $notch_x $y -$pin_step -1 $notch_inset]
}

# -------- Reference clock, at the notch corner --------
pin_column ref_clk $notch_x $ref_y 0 -1 $notch_inset

# -------- Links 4 to 7, the notch's south-facing side, above their slices' pins --------
foreach port {4 5 6 7} {
    set low 1e9
    set high -1e9
    foreach iterm [[dict get $slices $port] getITerms] {
        if {![string match lnk_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set low  [expr {min($low,  [$box xMin] / double($dbu))}]
        set high [expr {max($high, [$box xMax] / double($dbu))}]
    }
    set names [link_ports $port]
    set step  [expr {max($pin_step, [snap_down [expr {($high - $low) / [llength $names]}] 0.048])}]
    set start [expr {($low + $high - $step * [llength $names]) / 2}]
    pin_row $names $start $notch_y $step -1 $notch_inset
}

# -------- AXI masters, south edge --------
# Masters 0 and 1 share the south edge of the southwest square up to the PLL's keep-out,
# and masters 2 and 3 stand under the columns of slices 4 and 5, and 6 and 7.
set square_quarter [expr {($keep_x1 - $core_margin) / 4}]
set axi_centre [list [expr {$core_margin + $square_quarter}] [expr {$core_margin + 3 * $square_quarter}]]
foreach column {4 6} {
    set inst [dict get $slices $column]
    lappend axi_centre [expr {([lindex [$inst getLocation] 0] / double($dbu)) + $slice_width / 2}]
}
foreach master {0 1 2 3} centre $axi_centre {
    set names [port_names [list axi${master}_* fwd_clk_axi${master}]]
    pin_row $names [expr {$centre - [llength $names] * $pin_step / 2}] 0 $pin_step 1
}

# -------- Descriptor, ring, resets and test, west edge --------
set west_names [port_names {desc_* fwd_clk_desc ring_in_* ring_out_* ring_clk ring_rst_n
                            core_rst_n test_mode scan_en scan_clk scan_in[*] scan_out[*]}]
pin_column $west_names 0 [expr {$notch_y - 20.0}] [expr {-2 * $pin_step}] 1

# ------------------------------------------------------------------------------
# Reference buffer
# ------------------------------------------------------------------------------
# One buffer drives ref_in, which must see 20 ps or less. It is fixed just outside the
# keep-out, level with ref_in, so that its wire runs straight down the M4 corridor.
set ref_in     [$pll findITerm ref_in]
set ref_in_y   [expr {([[$ref_in getBBox] yMin] + [[$ref_in getBBox] yMax]) / 2.0 / $dbu}]
set ref_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [$pll getName]/ref_in] \
                    -buffer_name ref_buffer -net_name ref_in_net]
set_dont_touch $ref_buffer

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# The PLL's keep-out holds no row. Elsewhere rows stop 1.08 um from a macro, so that the
# channels between the rows of slices take the repeaters of the buses that cross the
# blocks. Row pieces under 14 um, as in the channels between columns, get no tap and are
# dropped.
set keep_dbu [lmap value $keep_box { expr {round($value * $dbu)} }]
lassign $keep_dbu keep_left keep_bottom keep_right keep_top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_bottom || [$box yMin] >= $keep_top} continue
    if {[$box xMax] <= $keep_left || [$box xMin] >= $keep_right} continue
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set left    [$box xMin]
    set right   [$box xMax]
    set y       [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($keep_left - $left) / $spacing}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_start [expr {$left + (($keep_right - $left + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($right - $east_start) / $spacing}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $spacing
    }
}

set row_halo 1.08
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width 14

# -------- Reference buffer beside the PLL --------
set ref_inst [$block findInst [get_full_name $ref_buffer]]
set ref_row  NULL
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $ref_in_y * $dbu || [$box yMax] <= $ref_in_y * $dbu || [$box xMax] > $keep_x1 * $dbu} continue
    if {$ref_row eq "NULL" || [$box xMax] > [[$ref_row getBBox] xMax]} { set ref_row $row }
}
if {$ref_row ne "NULL"} {
    set box  [$ref_row getBBox]
    set site [$ref_row getSpacing]
    set x    [expr {[$box xMax] - round(1.0 * $dbu) - [[$ref_inst getMaster] getWidth]}]
    set x    [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    $ref_inst setOrient [$ref_row getOrient]
    $ref_inst setLocation $x [$box yMin]
    $ref_inst setPlacementStatus FIRM
}
if {[$ref_inst getPlacementStatus] ne "FIRM"} { error "no row beside the PLL for the reference buffer" }

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------
# Synchronizer stages and the PLL's applied configuration stay out of the chains.
scan_swap_flops scan_en {*_sync.* u_clocking.applied_*}

source flow/top/power.tcl

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------
# Each merge with its AXI output registers is fenced at its master's pins, each slice port
# beside its slice's pins, and the descriptor queue and the completion counters where their
# stages meet. Synthesis leaves gates without the module's name: a
# fence takes the unit's flops and every gate whose loads all lie in the unit, back from the
# flops. Placement adds the repair buffers that land inside a fence to its group, so that
# legalisation keeps them there.
proc cone_of {seeds} {
    foreach inst $seeds { set member($inst) 1 }
    set members $seeds
    set front $seeds
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set gate [$driver getInst]
                    set master [$gate getMaster]
                    if {[info exists member($gate)] || [$master isBlock] || [$master isSequential]} continue
                    if {[string match u_* [$gate getName]] || [string match g_* [$gate getName]]} continue
                    set private 1
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal] && ![info exists member([$load getInst])]} { set private 0 }
                    }
                    if {!$private} continue
                    set member($gate) 1
                    lappend members $gate
                    lappend next $gate
                }
            }
        }
        set front $next
    }
    return $members
}

proc make_fence {name seeds box} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    foreach inst [cone_of $seeds] {
        if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
    }
    puts [format "fence: %-10s %5d cells in %.1f, %.1f to %.1f, %.1f" $name \
              [llength [$group getInsts]] {*}$box]
}

proc fence {name prefixes box} {
    set seeds {}
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $plain] == 0} { lappend seeds $inst; break }
        }
    }
    if {![llength $seeds]} { error "fence $name: no cell starts with $prefixes" }
    make_fence $name $seeds $box
}

proc pin_centre {iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# -------- Write-back merges --------
# Each merge is 18 um deep, which under the south leg's lower slices leaves free rows between
# the fence and the slices for the slice ports, the last descriptor stages and the repair
# buffers of the wires that pass.
set merge_depth [list 18.0 18.0 18.0 18.0]
set merge_half  [list $square_quarter $square_quarter [expr {$slice_width / 2}] [expr {$slice_width / 2}]]
foreach master {0 1 2 3} centre $axi_centre depth $merge_depth half $merge_half {
    fence merge$master [list u_merge${master}.] [list [expr {$centre - $half}] $core_margin \
                                               [expr {$centre + $half}] [expr {$core_margin + $depth}]]
}

# -------- Descriptor queue, completion counters and ring node --------
# The queue and the completion counters stand at the descriptor pins, since desc_valid and
# desc_done_ready arrive 288 ps into the cycle. The ring node stands beside the counters, by its
# own pins. Their long paths to the slices and the merges run through the stage fences below.
set desc_low   1e9
set desc_high -1e9
foreach port [get_ports desc_*] {
    set box [[$block findBTerm [get_name $port]] getBBox]
    set desc_low  [expr {min($desc_low,  [$box yMin] / double($dbu))}]
    set desc_high [expr {max($desc_high, [$box yMax] / double($dbu))}]
}
set hub_x [expr {$core_margin + 4.0}]
fence queue      [list u_desc_queue.] [list $hub_x [expr {$desc_low - 10.0}] \
                                            [expr {$hub_x + 70.0}] [expr {$desc_high + 10.0}]]
fence completion [list u_completion.] [list $hub_x [expr {$desc_low - 58.0}] \
                                            [expr {$hub_x + 60.0}] [expr {$desc_low - 14.0}]]
fence ring       [list u_ring.]       [list [expr {$hub_x + 64.0}] [expr {$desc_low - 58.0}] \
                                            [expr {$hub_x + 124.0}] [expr {$desc_low - 14.0}]]

# -------- Slice ports --------
# Each port sits in the rows in front of its slice's wb_ready pin, 16 um wide and 4 um deep, so
# that the two ports that share a channel between rows of slices keep apart.
set port_half  8.0
set port_depth 4.0
set port_centre [dict create]
dict for {index inst} $slices {
    lassign [pin_centre [$inst findITerm wb_ready]] x y
    set box  [$inst getBBox]
    set edge [expr {abs($y - [$box yMin] / double($dbu)) < abs($y - [$box yMax] / double($dbu)) ?
                    [$box yMin] / double($dbu) - $row_halo - $port_depth : [$box yMax] / double($dbu) + $row_halo}]
    fence port$index [list g_port\[$index\].u_port.] [list [expr {$x - $port_half}] $edge \
                                                    [expr {$x + $port_half}] [expr {$edge + $port_depth}]]
    dict set port_centre $index [list $x [expr {$edge + $port_depth / 2}]]
}

# -------- Links 4 to 7 --------
# The link registers of the south leg stand in the band between the notch and the upper row,
# under their own pins, so that the 224 ps budgets are spent on the pin side alone. Their fences
# take the upper 8 um of the band, and the rows below stay free for the buffers of the wires
# that cross the upper row to the lower row's link pins.
set band_low [expr {$notch_y - $core_margin - 8.0}]
foreach port {4 5 6 7} {
    set low 1e9
    set high -1e9
    foreach name [link_ports $port] {
        set box  [[$block findBTerm $name] getBBox]
        set low  [expr {min($low,  [$box xMin] / double($dbu))}]
        set high [expr {max($high, [$box xMax] / double($dbu))}]
    }
    fence link$port [list u_link${port}.] [list $low $band_low $high [expr {$notch_y - $core_margin}]]
}

# -------- Unit resets --------
# Each unit's reset register joins its unit's fence. A west leg slice's register stays free: its
# loads run from the slice down to the write-back stage halfway to the merge.
proc join_fence {name patterns} {
    set group [[ord::get_db_block] findGroup $name]
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $plain] && [$inst getGroup] eq "NULL"} { $group addInst $inst }
        }
    }
}
foreach index {4 5 6 7} { join_fence port$index [list "slice_reset_n_q\\\[$index\\\]*"] }
foreach master {0 1 2 3} { join_fence merge$master [list "merge_reset_n_q\\\[$master\\\]*"] }
foreach port {4 5 6 7} { join_fence link$port [list "link_reset_n_q\\\[$port\\\]*"] }
join_fence queue      {queue_reset_n_q*}
join_fence completion {completion_reset_n_q*}
join_fence ring       {ring_core_reset_n_q*}

# ------------------------------------------------------------------------------
# Stage fences
# ------------------------------------------------------------------------------
# A register stage between two far units has as short a wire on either side wherever it stands
# on the way, so the placer leaves it at one end. Each stage is fenced at its share of the way
# instead: stage i of n at i / (n + 1) of the Manhattan length. The way leaves a slice port
# through a gate outside the slice block (below the west leg's lower row, or at the west end of
# the south leg's band or channel) and runs straight from there to the hub unit. A stage that
# falls over the west leg's lower row waits at the gate.
proc fence_centre {name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc along {points fraction} {
    set total 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set goal [expr {$fraction * $total}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x1 y1
        lassign $to   x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$goal <= $length && $length > 0} {
            set t [expr {$goal / $length}]
            return [list [expr {$x1 + $t * ($x2 - $x1)}] [expr {$y1 + $t * ($y2 - $y1)}]]
        }
        set goal [expr {$goal - $length}]
    }
    return [lindex $points end]
}

set west_gate_y [expr {[[[dict get $slices 3] getBBox] yMin] / double($dbu) - 8.0}]
set south_gate_x [expr {$notch_x + 6.0}]
set axi_lane_y   [expr {$core_margin + 18.0 + 7.0}]
set channel_lane_y [expr {[[[dict get $slices 4] getBBox] yMax] / double($dbu) + $row_halo + 2.5}]
proc way_to_port {index} {
    global port_centre west_gate_y south_gate_x axi_lane_y channel_lane_y
    lassign [dict get $port_centre $index] x y
    if {$index < 4} { return [list [list $x $west_gate_y] [list $x $y]] }
    if {$index in {4 6}} { set lane $axi_lane_y } else { set lane $channel_lane_y }
    return [list [list $south_gate_x $lane] [list $x $lane] [list $x $y]]
}

# Stage registers by pipe, along a way from the pipe's input to its output. A data stage holds
# bits stage x width to stage x width + width - 1.
set stage_cells [dict create]
proc add_stages {prefix width way} {
    global stage_cells
    set found {}
    set stages 0
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first $prefix. $plain] != 0} continue
        if {![regexp {^(data|valid|pulse)\[(\d+)\]} [string range $plain [string length $prefix.] end] -> kind index]} continue
        set stage [expr {$kind eq "data" ? $index / $width : $index}]
        set stages [expr {max($stages, $stage)}]
        lappend found $stage $inst
    }
    if {!$stages} { error "stages: no register stage in $prefix" }
    foreach {stage inst} $found {
        set point [along $way [expr {double($stage) / ($stages + 1)}]]
        if {[lindex $point 0] < $::notch_x && [lindex $point 1] > $::west_gate_y} { lset point 1 $::west_gate_y }
        set key [join [lmap value $point { expr {round($value / 20.0) * 20} }]]
        if {![dict exists $stage_cells $key]} { dict set stage_cells $key [list $point {}] }
        lassign [dict get $stage_cells $key] centre cells
        lappend cells $inst
        dict set stage_cells $key [list $centre $cells]
    }
}

set queue_centre      [fence_centre queue]
set ring_centre       [fence_centre ring]
set completion_centre [fence_centre completion]
set merge_top         [expr {$core_margin + 18.0}]
set block_names       [lmap inst [$block getInsts] { string map {\\ {}} [$inst getName] }]
for {set index 0} {$index < 8} {incr index} {
    set to_port   [way_to_port $index]
    set from_port [lreverse $to_port]
    add_stages "g_port\[$index\].u_desc_pipe"        110 [concat [list $queue_centre] $to_port]
    add_stages "g_port\[$index\].u_desc_credit_pipe" 1   [concat $from_port [list $queue_centre]]
    foreach event {drop timeout error} {
        add_stages "g_port\[$index\].u_${event}_pipe" 1 [concat $from_port [list $ring_centre]]
    }
    if {[lsearch -glob $block_names "g_port\\\[$index\\\].g_wb_stages.*"] >= 0} {
        lassign [fence_centre merge[expr {$index / 2}]] merge_x
        set to_merge [concat $from_port [list [list $merge_x $merge_top]]]
        add_stages "g_port\[$index\].g_wb_stages.u_wb_pipe"        632 $to_merge
        add_stages "g_port\[$index\].g_wb_stages.u_wb_credit_pipe" 1   [lreverse $to_merge]
    }
}
for {set master 0} {$master < 4} {incr master} {
    lassign [fence_centre merge$master] merge_x
    set from_merge [list [list $merge_x $merge_top]]
    if {$merge_x > $notch_x} { lappend from_merge [list $south_gate_x $axi_lane_y] }
    lappend from_merge $completion_centre
    add_stages "g_report\[$master\].u_aw_pipe" 5 $from_merge
    add_stages "g_report\[$master\].u_b_pipe"  5 $from_merge
}

# Each place gets a fence at half density. In the south leg's band and channel a fence is
# 5 um high, elsewhere square. A fence that would overlap another, a slice or the PLL's keep-out
# moves away from the slices: south in the southwest square, west in the south leg.
set taken {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend taken [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
}
dict for {index inst} $slices {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] / double($dbu) - $row_halo}] [expr {[$box yMin] / double($dbu) - $row_halo}] \
                        [expr {[$box xMax] / double($dbu) + $row_halo}] [expr {[$box yMax] / double($dbu) + $row_halo}]]
}
lappend taken $keep_box

proc overlaps {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other u1 v1 u2 v2
        if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} { return 1 }
    }
    return 0
}

set number 0
dict for {key entry} $stage_cells {
    lassign $entry centre cells
    lassign $centre x y
    set area 0.0
    foreach inst [cone_of $cells] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    set area   [expr {max(2.0 * $area, 16.0)}]
    set height [expr {$x > $notch_x ? 5.0 : sqrt($area)}]
    set width  [expr {$area / $height}]
    set box [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
    if {$x > $notch_x} { set step {-1.0 0.0} } else { set step {0.0 -1.0} }
    while {[overlaps $box $taken]} {
        set box [list [expr {[lindex $box 0] + [lindex $step 0]}] [expr {[lindex $box 1] + [lindex $step 1]}] \
                      [expr {[lindex $box 2] + [lindex $step 0]}] [expr {[lindex $box 3] + [lindex $step 1]}]]
    }
    lappend taken $box
    make_fence stage$number $cells $box
    incr number
}

write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
