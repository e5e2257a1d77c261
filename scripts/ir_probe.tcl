# ==============================================================================
# ir_probe.tcl: static drop of the top's VDD and VSS by the router's own grid analysis
# ==============================================================================
# A quick stand-in while the power grid is changed, not a sign-off figure: sign-off's ir check
# takes about an hour on the top and is the one that counts. The probe reads a database, can
# draw the grid again from a variant of flow/top/power.tcl (IR_GRID), and solves each rail from
# the bump points of IR_SOURCES (one "x, y, size, volts" line each, written by
# scripts/ir_probe_sources.py from the bump list). Cells draw their slow-corner power at an
# activity of 0.1, the PLL's 4 mW (an estimate of the specification) goes on its instance, and
# each slice's power (IR_SLICE_MW) on its own.
# Layers take the platform's sheet resistances, with 0.4 ohm a square on M8 and M9.
#
# Inputs: IR_DB, IR_GRID (empty: the database's own grid), IR_SOURCES (a folder with VDD.vsrc
# and VSS.vsrc), IR_SLICE_MW, IR_OUT.
source flow/top/read.tcl
read_db $::env(IR_DB)
read_sdc constraints/inr_top.sdc
source $::env(PNR_SETTINGS)
source $::platform/setRC.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.4 M9 0.4
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

if {$::env(IR_GRID) ne ""} {
    foreach rail {VDD VSS VDDA} {
        foreach swire [[$block findNet $rail] getSWires] { odb::dbSWire_destroy $swire }
    }
    # as flow/top/floorplan.tcl sets them before it reads the grid
    set notch_y     [expr {0.4 * [[$block getDieArea] yMax] / double($dbu)}]
    set core_margin [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    source $::env(IR_GRID)
}

set_power_activity -global -activity 0.1
set_power_activity -input -activity 0.1
set pll [lindex [instances_of pll_core] 0]
if {$pll eq ""} { error "ir_probe: no PLL instance" }
set_pdnsim_inst_power -inst [$pll getName] -power 0.004
# Each slice draws IR_SLICE_MW, its own sign-off's figure, on its instance. The solver takes a
# block's current in at its supply pins' shapes, as sign-off's analysis does.
foreach slice [instances_of inr_slice] {
    set_pdnsim_inst_power -inst [$slice getName] -power [expr {$::env(IR_SLICE_MW) / 1000.0}]
}
# Both rails are set before either is solved, so that each draws its current from 0.7 V.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach rail {VDD VSS} {
    set sources $::env(IR_SOURCES)/$rail.vsrc
    if {![file exists $sources]} { error "ir_probe: no $sources" }
    analyze_power_grid -net $rail -corner slow -vsrc $sources -voltage_file $::env(IR_OUT)/$rail.voltage.csv
}
puts "ir_probe: done"
