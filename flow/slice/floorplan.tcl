# ==============================================================================
# floorplan.tcl: slice outline, macros, pins, taps, grid and scan swap
# ==============================================================================

source flow/common/platform.tcl
source flow/slice/config.tcl
source flow/common/scan.tcl

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }
source $platform/setRC.tcl
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core holds the synthesized cells and macros plus what later stages add:
# the scan flop swap, hold buffers on every SRAM input, and the clock tree and
# repair as a share of the cell area. It is sized so that all of it fills the
# target utilization.
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ([$::block getDbUnitsPerMicron] ** 2)}
}
set macro_area  0.0
set cell_area   0.0
set flops       0
set sram_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr sram_inputs }
        }
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFFHQN* [$master getName]]} { incr flops }
}
set scan_area   [expr {$flops * ([master_area [$db findMaster SDFHx1_ASAP7_75t_R]] - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_R]])}]
set hold_area   [expr {$sram_inputs * $hold_per_input * [master_area [$db findMaster BUFx2_ASAP7_75t_R]]}]
set repair_area [expr {$repair_share * $cell_area}]
set core_area   [expr {($macro_area + $cell_area + $scan_area + $hold_area + $repair_area) / $utilization}]

# The height steps by 2.16 um (eight rows, 45 M4 tracks), so that macros on
# either core edge keep their M4 pins on track. The width follows from the
# stepped height, so that the core has the area above and not up to a step's
# share more or less.
set site_width  0.054
set height_step 2.16
set core_height [expr {$height_step * round(sqrt($core_area * $aspect) / $height_step)}]
set core_width  [expr {$site_width * ceil($core_area / $core_height / $site_width - 1e-9)}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "outline: macros %.0f, cells %.0f, scan %.0f, hold %.0f, repair %.0f um2 (%d flops, %d SRAM inputs)" \
          $macro_area $cell_area $scan_area $hold_area $repair_area $flops $sram_inputs]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Pins of both SRAMs lie on their west edge (R0). Staging bank 0, which the
# converter reads back for MX blocks, stands in the north-east corner (R0)
# under the east end of the link, where the intake and the converter are.
# Bank 1 takes the opposite corner, mirrored (MY), so that the drain spreads
# along the south edge. All pins face the logic in the middle. The
# chunk-state pair sits back to back at the north edge, at the west end of the
# link pins, where the intake reads it.
proc macros_of {master} {
    lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$::block getInsts] { if {[[$inst getMaster] getName] eq $master} { set inst } else continue }]
}
# Macros stand on a 0.108 um grid in x, common to the sites and M3 tracks.
proc snap {x {way floor}} {
    set steps [expr {$x / 0.108}]
    expr {0.108 * ($way eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6))}
}
proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

set staging [macros_of fakeram7_64x256]
set chunk_state [macros_of fakeregfile_128x64]
if {[llength $staging] != 4 || [llength $chunk_state] != 2} {
    error "floorplan: expected 4 staging and 2 chunk-state macros, found [llength $staging] and [llength $chunk_state]"
}

# The lowest read-data pin of an upper macro sits 0.06 um above its lower
# edge, so abutted banks left router markers at the seam: a gap of eight rows
# between the two macros of a bank clears them.
set bank_gap 2.16
lassign [size_of [lindex $staging 0]] ram_width ram_height
foreach inst [lrange $staging 0 1] y [list [expr {$core_top - 2 * $ram_height - $bank_gap}] [expr {$core_top - $ram_height}]] {
    place_at $inst [snap [expr {$core_right - $ram_width}]] $y R0
}
foreach inst [lrange $staging 2 3] y [list $core_bottom [expr {$core_bottom + $ram_height + $bank_gap}]] {
    place_at $inst $core_left $y MY
}

# An M5 strap pair over or beside the west pin edge of the pair hems its pins
# in, and the router leaves markers along the whole edge. That edge is moved
# west to the middle between two strap pairs, which stand 5.4 um apart.
lassign [size_of [lindex $chunk_state 0]] file_width file_height
set file_x     [snap [expr {$core_left + $core_width / 2 - $file_width}]]
set strap_gap_middle [expr {$core_left + [dict get $strap_m5 -offset] \
                            + (2 * [dict get $strap_m5 -width] + [dict get $strap_m5 -spacing] \
                               + [dict get $strap_m5 -pitch]) / 2}]
set strap_phase [expr {fmod($file_x - $strap_gap_middle, [dict get $strap_m5 -pitch])}]
set file_x     [snap [expr {$file_x - $strap_phase}]]
set file_y     [expr {$core_top - $file_height}]
place_at [lindex $chunk_state 0] $file_x $file_y R0
set file_x     [snap [expr {$file_x + $file_width}] ceil]
place_at [lindex $chunk_state 1] $file_x $file_y MY

# Room for the hold buffers of the SRAM inputs: a band in front of each pin
# edge where placement may fill only part of the sites.
foreach inst [concat $staging $chunk_state] {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] eq "MY"}]
    set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    set band [expr {round(($macro_halo + $hold_band) * $dbu)}]
    set x0   [expr {$pins_east ? $edge : $edge - $band}]
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] [expr {$x0 + $band}] [$box yMax]]
    $blockage setSoft
    $blockage setMaxDensity $hold_band_density
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
source flow/slice/pdn.tcl

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every signal pin stands where slice s6's pin placer put it (flow/slice/pins.txt).
# Left to the placer, the pins of slice s8 moved with its netlist: the descriptor inputs
# closed up on the write-back bus, and the top's global route overflowed by 18,662 tracks
# in the channel between slices 1 and 2, against 933 on slice s7 (top route 19).
set pin_table [dict create]
set table [open flow/slice/pins.txt]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name edge x
    dict set pin_table $name [list $edge $x]
}
close $table
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $pin_table $name]} { error "pins: $name is not in flow/slice/pins.txt" }
    lassign [dict get $pin_table $name] edge x
    set y [expr {$edge eq "north" ? $die_top - 0.042 : 0.042}]
    place_pin -pin_name $name -layer $pin_layer_v -location [list $x $y] -pin_size {0.024 0.084}
    incr placed
}
if {$placed != [dict size $pin_table]} {
    error "pins: [dict size $pin_table] pins in flow/slice/pins.txt, $placed in the netlist"
}
puts "pins: $placed placed from flow/slice/pins.txt"

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
scan_swap_flops $scan_enable $scan_exclude

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------
report_design_area
write_db $build/1_floorplan.odb
