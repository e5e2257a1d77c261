# ==============================================================================
# cts.tcl: slice clock tree, timing repair and legalization
# ==============================================================================

source flow/common/platform.tcl
source flow/slice/config.tcl
source flow/slice/figures.tcl

read_db $build/2_place.odb
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock estimate is that of a thin lower layer; the tree runs
# on the layer named here.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Sign-off wants every switching port to meet buffers or inverters alone: an
# input's loads, an output's driver. A port that meets other cells gets a
# buffer of its own beside it, and every port buffer is kept from later
# repair, which would take it out again.
proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# An output register's own inverter, kept from repair with the port, would
# stay at the synthesized x1 and reach the pin with an 80 ps slew, so a weak
# driver is given x4 of its own threshold first.
proc strengthen_driver {inst} {
    if {![regexp {^(INV|BUF)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> kind size fast vt]} return
    if {$size >= 4} return
    set master [[ord::get_db] findMaster ${kind}x4${fast}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { set master [[ord::get_db] findMaster ${kind}x4_ASAP7_75t_$vt] }
    if {$master eq "NULL"} { error "strengthen_driver: no x4 for [[$inst getMaster] getName]" }
    $inst swapMaster $master
}

set port_master [[ord::get_db] findMaster $port_buffer]
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set cells [lmap iterm [$net getITerms] { if {$output != [$iterm isOutputSignal]} continue; $iterm getInst }]
    if {![llength $cells]} continue
    if {[lsearch -glob [lmap inst $cells { [$inst getMaster] getType }] CORE_TIE*] >= 0} continue
    if {![llength [lmap inst $cells { if {[is_buffer $inst]} continue; set inst }]]} {
        foreach inst $cells {
            if {$output} { strengthen_driver $inst }
            $inst setDoNotTouch 1
        }
        continue
    }

    # The port's name goes with the port onto the outer net, so that a netlist
    # or DEF read by name joins the port to its buffer and not to the inner net.
    $net rename port_inner_$added
    set outer [odb::dbNet_create $block [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_master port_buffer_$added]
    $bterm disconnect
    $bterm connect $outer
    if {!$output} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $outer
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr added
}
puts "cts: $added port buffers added"
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off before the tree is
# built and hung on the flops' tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || ![get_property $pin is_clock]} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend sram_clocks $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
clock_tree_synthesis \
    -root_buf  $clock_root \
    -buf_list  $clock_buffers \
    -max_skew  $clock_max_skew \
    -apply_ndr $clock_ndr

# ------------------------------------------------------------------------------
# SRAM clock pins beside the leaves
# ------------------------------------------------------------------------------
# Each SRAM gets a buffer of its own, a copy of the leaf buffer nearest to its
# clock pins, driven from that leaf's input net and placed halfway between the
# two. An SRAM clock pin loads as much as 50 flops, so joining it to a leaf
# net would delay its flops as well.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach pin [get_pins -hierarchical */* -filter "is_clock==1 && direction==input"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend leaves [$driver getInst] }
}
set leaves [lsort -unique $leaves]
if {![llength $leaves]} { error "cts: no leaf buffer of the tree found" }

set sram_pins [dict create]
foreach iterm $sram_clocks { dict lappend sram_pins [[$iterm getInst] getName] $iterm }
dict for {name iterms} $sram_pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    set parent ""
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
    }
    if {$parent eq "" || $parent eq "NULL"} { error "cts: leaf [$best getName] has no input net" }
    set loads {}
    foreach iterm $iterms {
        $iterm connect $parent
        lappend loads $name/[[$iterm getMTerm] getName]
    }
    set box [$best getBBox]
    set location [list [expr {([$box xMin] + $x) / 2.0 / $dbu}] [expr {([$box yMin] + $y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $loads] -location $location \
        -buffer_name sram_clock_buffer -net_name sram_clock
    puts [format "cts: %s clocked beside %s, %.1f um away" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which the tree has now set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

estimate_parasitics -placement
report_clock_arrivals
report_clock_latency -digits 1
report_clock_skew -digits 1
report_stage "cts built"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/3_cts_setup.rpt
report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0 > $build/3_cts_ends.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/3_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_cts_drv.rpt
report_clock_arrivals
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_stage "cts"

set scan_net [[$block findBTerm $scan_enable] getNet]
puts "cts: $scan_enable drives [llength [$scan_net getITerms]] pins directly"
