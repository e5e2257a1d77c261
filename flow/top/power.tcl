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

# The PLL's 4 mW returns through its one VSS pin on M9. The M8 straps over the slices' rows
# (below) cross it every 8 um on each rail and carry that current to the neighbouring M9
# straps and their bumps.
# Slice supplies. Each slice draws about 140 mW through its M6 pin straps, and the drop
# analysis takes that current in at the centre of each strap and at its two ends. With M7 at
# the slice centres only and M8 in groups of four straps per rail with 25 um gaps, and none
# over the top 50 um of slices 5 and 7 where the PLL's own VSS straps ran, the drop probe
# read 46.7 mV on VDD and 31.6 mV on VSS on top route 17, most of it along M7 between M8
# straps and along M6 from the slice edges. A pair of M7 straps, 1 um apart, now runs over
# each slice column's centre and 1.5 um inside each of its edges, and over the slices' rows
# M8 alternates between the rails every 4 um, one strap of each rail every 8 um. The probe
# then read 12.9 mV and 12.6 mV on the same database. M8 carries no signal.
set slice_columns {}
set slice_rows    {}
foreach inst [instances_of inr_slice] {
    set box [$inst getBBox]
    lappend slice_columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                          [expr {[$box xMin] / double($dbu) + 1.5}] [expr {[$box xMax] / double($dbu) - 1.5}]
    lappend slice_rows [list [expr {[$box yMin] / double($dbu) - $core_bottom}] \
                             [expr {[$box yMax] / double($dbu) - $core_bottom}]]
}
# Slices of one column can stand a few tens of nm apart, so columns within 1 um are one.
set column_x {}
foreach x [lsort -real $slice_columns] {
    if {[llength $column_x] == 0 || $x - [lindex $column_x end] > 1.0} { lappend column_x [expr {round($x * 10) / 10.0}] }
}
foreach centre $column_x {
    foreach net {VDD VSS} side {-0.5 0.5} {
        add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $strap_pitch -number_of_straps 1 \
            -offset [expr {$centre + $side - $m7_width / 2 - $core_left}] -nets $net
    }
}
set band_strap [expr {$band_top - $band_inset - $strap_width}]
set m8_offsets {}
foreach rows $slice_rows {
    lassign $rows low high
    for {set k [expr {int(ceil(($low - 40.0 - $m8_offset) / $strap_pitch))}]} \
        {$m8_offset + $k * $strap_pitch <= $high} {incr k} {
        foreach {step net} {4.0 VDD 8.0 VSS 12.0 VDD 16.0 VSS 24.0 VSS 28.0 VDD 32.0 VSS 36.0 VDD} {
            set offset [expr {$m8_offset + $k * $strap_pitch + $step}]
            if {$offset < 0 || abs($offset - $band_strap) < $strap_width + 1.0} continue
            dict set m8_offsets [format %.3f $offset] $net
        }
    }
}
dict for {offset net} $m8_offsets {
    add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch -number_of_straps 1 \
        -offset $offset -nets $net
}
puts "power: M7 pairs at $column_x, [dict size $m8_offsets] M8 straps"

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
