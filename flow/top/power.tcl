# ==============================================================================
# power.tcl: top power grid on M1 to M9
# ==============================================================================

set pll_name [[lindex [instances_of pll_core] 0] getName]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD  -pin_pattern {^VDD$}  -power
add_global_connection -net VSS  -pin_pattern {^VSS$}  -ground
add_global_connection -net VDDA -inst_pattern "^${pll_name}\$" -pin_pattern {^VDDA$} -power
global_connect

# VDDA feeds only the PLL, from its own two bumps on its M9 pins.
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Straps of each rail every 40 um on M8 and M9, so that every bump of the 40 um array per
# rail sits on a crossing of its own rail's straps. The other rail lies half a pitch away.
# The array is set so that the M9 straps cross the PLL clear of its supply pins: a VSS strap
# runs midway between its first VDDA pin and its VSS pin.
set strap_pitch  40.0
set strap_width  1.6
set strap_gap    [expr {$strap_pitch / 2 - $strap_width}]

proc pin_boxes {inst name} {
    set boxes {}
    set x0 [lindex [$inst getLocation] 0]
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] { lappend boxes [list [expr {$x0 + [$box xMin]}] [expr {$x0 + [$box xMax]}]] }
    }
    lsort -integer -index 0 $boxes
}
set pll_inst  [lindex [instances_of pll_core] 0]
set vdda_edge [lindex [lindex [pin_boxes $pll_inst VDDA] 0] 1]
set vss_edge  [lindex [lindex [pin_boxes $pll_inst VSS] 0] 0]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set vss_line  [expr {($vdda_edge + $vss_edge) / 2.0 / $dbu - $strap_width / 2}]
set strap_offset [expr {fmod($vss_line - $strap_pitch / 2 - $core_left + 4 * $strap_pitch, $strap_pitch)}]

# Each layer joins only the next one up, on straps that run in its own direction: pads of a
# stacked via across M6 and M7 run across those layers, and on top route 3 their cuts broke the
# kit's via width and spacing rules (V5.M6.AUX.2, V6.S.1-2-3, V7.M8.AUX.2) at every crossing of
# M5 and M8. Cuts between M6 and M7 stand 78 nm apart, since the generated 66 nm pitch leaves
# them 34 nm apart against 45 nm.
#
# The port registers along the south edge and along the south leg's north edge, and the clock
# buffers that drive them, draw up to 1.5 W/mm2. With M5 every 10.8 um, M6 and M7 every 40 um
# and bump rows 15 um from those bands, static drop reached 15% on VSS (top sign-off 4). M5 now
# runs at the kit's own 5.4 um pitch and M6 every 20 um, with M6 every 6.7 um across both port
# bands, on the same phase. The bump rows lie 5 um further south, so that a VSS row runs inside each band, and a
# VDD strap on M8 runs along the inner side of each band. M7 keeps its 40 um pitch, since the
# write-back buses cross the slices on it.
set m6_width  0.288
set m7_width  0.544
set m6_offset 1.0
set m7_offset [expr {$strap_offset + ($strap_width - $m7_width) / 2}]
set m8_offset [expr {$strap_offset - 5.0}]
set band_depth 40.0

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {10.0 - $m6_width}] \
    -pitch 20.0 -offset $m6_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$strap_pitch / 2 - $m7_width}] \
    -pitch $strap_pitch -offset $m7_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
    -offset $m8_offset -nets {VSS VDD}
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
    -offset $strap_offset -nets {VDD VSS}

# Port bands
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set band_top    [expr {$notch_y - $core_margin - $core_bottom}]
set band_inset  3.0
set band_pitch  [expr {20.0 / 3}]
set band_sets   [expr {int(ceil($band_depth / $band_pitch))}]
set upper_band  [expr {$m6_offset + 20.0 * floor(($band_top - $band_depth - $m6_offset) / 20.0)}]
foreach band_offset [list $m6_offset $upper_band] {
    add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$band_pitch / 2 - $m6_width}] \
        -pitch $band_pitch -offset $band_offset -number_of_straps $band_sets -nets {VDD VSS}
}
foreach band_offset [list $band_inset [expr {$band_top - $band_inset - $strap_width}]] {
    add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch -number_of_straps 1 \
        -offset $band_offset -nets VDD
}

# The west leg's port bands: the port registers of its lower slices lie in the 92 um between
# the notch and those slices, and those of its upper slices north of them. With M6 every 20 um
# there, the router's drop analysis on top route 10's database read 17.1 mV on VDD at the
# lower slices' foot and 15.5 mV at the leg's northeast corner, and 7.4 mV and 9.8 mV with M6
# every 6.7 um over 60 um under the lower slices and 100 um over the upper ones (top trial 22).
# An M8 VDD strap along these bands changed nothing there and is not drawn.
set west_low  1e9
set west_high 0
foreach inst [instances_of inr_slice] {
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) > $notch_y} {
        set west_low  [expr {min($west_low,  [$box yMin] / double($dbu) - $core_bottom)}]
        set west_high [expr {max($west_high, [$box yMax] / double($dbu) - $core_bottom)}]
    }
}
set foot_band  [expr {$m6_offset + 20.0 * floor(($west_low - 60.0 - $m6_offset) / 20.0)}]
set north_band [expr {$m6_offset + 20.0 * floor(($west_high - $m6_offset) / 20.0)}]
foreach {band_offset band_sets} [list $foot_band [expr {int(ceil(($west_low - $foot_band) / $band_pitch))}] \
                                     $north_band [expr {int(ceil(100.0 / $band_pitch))}]] {
    add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$band_pitch / 2 - $m6_width}] \
        -pitch $band_pitch -offset $band_offset -number_of_straps $band_sets -nets {VDD VSS}
}

# The PLL's 4 mW returns through its one VSS pin on M9, which met the grid only on the one M8
# VSS strap that crosses it, 40 um from the nearest VSS bumps on either side: the same analysis,
# with the PLL's 4 mW placed on it, read 32.3 mV there (27.3 mV in top sign-off 8). Five more
# VSS straps on M8 in each of the two 20 um gaps that cross the PLL carry that current to the
# bumps on the neighbouring M9 straps: 4.5 mV (top trial 22). They lie off the bump lattice, so
# they get no bump.
set pll_bottom [expr {[[$pll_inst getBBox] yMin] / double($dbu) - $core_bottom}]
set pll_gap    [expr {$m8_offset + 20.0 * floor(($pll_bottom - $m8_offset) / 20.0) + $strap_width + 1.2}]
foreach gap_offset [list $pll_gap [expr {$pll_gap + 20.0}]] {
    add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing 1.6 -pitch 3.2 \
        -offset $gap_offset -number_of_straps 5 -nets VSS
}
# Slice supplies. Each slice draws about 140 mW through its M6 pin straps, and the drop
# analysis takes that current in at the centre of each strap and at its two ends. From
# there it ran up to 13 um along M6 to the next M7 strap of its rail and then to M8 straps
# 40 um apart: 60 mV at the slices' centres on top route 16. A pair of M7 straps now runs
# over each column of slices, 0.5 um either side of its centre, and over the slices' rows
# M8 carries three more strap sets in every 40 um, so that each rail has four straps in
# each 15 um group. M8 carries no signal. The sets stop short of the PLL's VSS straps.
set slice_columns {}
set slice_rows    {}
foreach inst [instances_of inr_slice] {
    set box [$inst getBBox]
    lappend slice_columns [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu * 10) / 10.0}]
    lappend slice_rows [list [expr {[$box yMin] / double($dbu) - $core_bottom}] \
                             [expr {[$box yMax] / double($dbu) - $core_bottom}]]
}
foreach centre [lsort -unique -real $slice_columns] {
    foreach net {VDD VSS} side {-0.5 0.5} {
        add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $strap_pitch -number_of_straps 1 \
            -offset [expr {$centre + $side - $m7_width / 2 - $core_left}] -nets $net
    }
}
set keep_out [list [list [expr {$pll_gap - 1.0}] [expr {$pll_gap + 36.0}]] \
                  [list [expr {$band_top - $band_inset - $strap_width - 1.0}] [expr {$band_top - $band_inset + 1.0}]]]
set m8_sets {}
foreach rows $slice_rows {
    lassign $rows low high
    for {set k [expr {int(ceil(($low - 40.0 - $m8_offset) / $strap_pitch))}]} \
        {$m8_offset + $k * $strap_pitch <= $high} {incr k} {
        set set_low  [expr {$m8_offset + $k * $strap_pitch + 5.0}]
        set set_high [expr {$set_low + 30.0 + $strap_width}]
        set clear 1
        foreach range $keep_out {
            if {$set_high > [lindex $range 0] && $set_low < [lindex $range 1]} { set clear 0 }
        }
        if {$clear && $k >= 0} { lappend m8_sets $k }
    }
}
foreach k [lsort -unique -integer $m8_sets] {
    foreach {step nets} {10.0 {VDD VSS} 5.0 {VSS VDD} 15.0 {VDD VSS}} {
        add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
            -offset [expr {$m8_offset + $k * $strap_pitch + $step}] -number_of_straps 1 -nets $nets
    }
}
puts "power: slice columns [lsort -unique -real $slice_columns], M8 sets [lsort -unique -integer $m8_sets]"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
# Each slice brings VDD and VSS out on M6, joined to the core's M7 straps that cross it.
define_pdn_grid -name slices -macro -cells inr_slice -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# PLL
# ------------------------------------------------------------------------------
# The core's M8 straps cross the PLL and meet its VSS pin on M9. VDDA has no strap of the core
# grid: its two bumps land on wires drawn over the PLL's own M9 pins.
define_pdn_grid -name pll -macro -cells pll_core -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# VDDA wires over the PLL's M9 pins, on which its two bumps land
set vdda_wire [odb::dbSWire_create [$block findNet VDDA] ROUTED]
lassign [$pll_inst getLocation] pll_x0 pll_y0
foreach mpin [[[$pll_inst getMaster] findMTerm VDDA] getMPins] {
    foreach box [$mpin getGeometry] {
        odb::dbSBox_create $vdda_wire [$box getTechLayer] \
            [expr {$pll_x0 + [$box xMin]}] [expr {$pll_y0 + [$box yMin]}] \
            [expr {$pll_x0 + [$box xMax]}] [expr {$pll_y0 + [$box yMax]}] STRIPE
    }
}
