# ==============================================================================
# place.tcl: slice scan stitching, global and detailed placement
# ==============================================================================

source flow/common/platform.tcl
source flow/slice/config.tcl
source flow/common/scan.tcl

read_db $build/1_floorplan.odb
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Output registers at their pins
# ------------------------------------------------------------------------------
# An output keeps about 140 ps after its register's clock, and the placer was
# seen to leave output registers up to 150 um from their pins, on the far
# edge. Each register that drives an output through inverters and buffers
# alone is moved with them to the core edge in front of its pin, and held
# there through timing-driven placement; detailed placement legalizes them.
proc place_output_registers {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set moved {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        set chain  {}
        set driver [[$bterm getNet] getFirstOutput]
        while {$driver ne "NULL" && $driver ne ""} {
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            lappend chain $inst
            if {[regexp {^(SDF|DFF)} $master]} break
            if {![regexp {^(INV|BUF)} $master] || [$inst findITerm A] eq "NULL"} { set chain {}; break }
            set input [[$inst findITerm A] getNet]
            set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
        }
        if {![llength $chain] || ![regexp {^(SDF|DFF)} [[[lindex $chain end] getMaster] getName]]} continue
        set pin  [[lindex [$bterm getBPins] 0] getBBox]
        set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set high [expr {[$pin yMin] > ([$core yMin] + [$core yMax]) / 2}]
        foreach inst $chain {
            set master [$inst getMaster]
            set left [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y    [expr {$high ? [$core yMax] - [$master getHeight] : [$core yMin]}]
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            lappend moved $inst
        }
    }
    puts "output registers: [llength $moved] cells moved to their pins"
    return $moved
}

# ------------------------------------------------------------------------------
# First global placement and scan chains
# ------------------------------------------------------------------------------
# Chains are stitched by location, so a placement without timing comes first,
# with the output registers already at their pins.
global_placement -density $place_density
set output_cells [place_output_registers]
scan_stitch_chains $scan_chains scan_in scan_out $scan_column
write_db $build/2_1_scan.odb

# ------------------------------------------------------------------------------
# Timing-driven global placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $place_density \
    -timing_driven_net_weight_max $timing_weight_max \
    -timing_driven_nets_percentage $timing_nets_pct
write_db $build/2_2_global.odb
foreach inst $output_cells { $inst setPlacementStatus PLACED }

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
write_db $build/2_3_repair.odb

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# The hold bands in front of the SRAM pins have kept their room through global
# placement. A blockage both soft and partial cannot be written to DEF, so
# they go here.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

write_db $build/2_place.odb
write_def $build/2_place.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/2_place_setup.rpt
report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0 > $build/2_place_ends.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $build/2_place_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/2_place_drv.rpt

set shares [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr shares $vt }
}
set total [tcl::mathop::+ {*}[dict values $shares]]
dict for {vt count} $shares {
    puts [format "threshold %-2s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}

