# ==============================================================================
# top.mk: top synthesis, layout, GDS and bump list
# ==============================================================================

TOP         := inr_top
TOP_OUT     := $(BUILD)/$(TOP)
TOP_RTL     ?= rtl/slice/inr_slice_pkg.sv rtl/slice/inr_slice.sv \
               $(filter-out %_pkg.sv rtl/common/inr_ram_%,$(sort $(wildcard rtl/common/*.sv))) \
               $(sort $(wildcard rtl/top/*.sv)) views/pll_core.sv
TOP_SDC     := constraints/inr_top.sdc
TOP_SYNTH_SDC := constraints/inr_top_synth.sdc
TOP_VIEWS   := views/pll_core.lef views/pll_core_ss.lib views/pll_core_ff.lib

# The reset synchronizers are the top's only flops with an asynchronous clear.
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(KIT_DONT_USE))

# The slice's abstract, from the slice's own layout flow (SLICE_VIEWS and SLICE_LEF).
SLICE_LIB_SLOW := $(SLICE_VIEWS)/inr_slice_slow.lib
SLICE_LIB_FAST := $(SLICE_VIEWS)/inr_slice_fast.lib

TOP_NETLIST   := $(TOP_OUT)/synth/$(TOP).v
TOP_FLOORPLAN := $(TOP_OUT)/2_floorplan.odb
TOP_PLACED    := $(TOP_OUT)/3_place.odb
TOP_CTS       := $(TOP_OUT)/4_cts.odb
TOP_DETAILED  := $(TOP_OUT)/5_3_detailed.odb
TOP_ROUTED    := $(TOP_OUT)/6_final.odb
TOP_GDS       := $(TOP_OUT)/6_final.gds
TOP_BUMPS     := $(TOP_OUT)/bumps.toml

# The layout settings of the top, which read those of the slice.
TOP_SETTINGS := tools/pnr_settings_top.tcl

# ROUTE_DIRTY=1 lets the route go on past the timing guard at global route, for trial passes
# to GDS only.
ROUTE_DIRTY ?= 0

TOP_FLOW_ENV = FLOW_OUT=$(TOP_OUT) FLOW_NETLIST=$(TOP_NETLIST) FLOW_MACROS= \
               FLOW_DONT_USE="$(TOP_DONT_USE)" SLICE_LEF=$(SLICE_LEF) \
               SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST) \
               PNR_SETTINGS=$(TOP_SETTINGS) ROUTE_DIRTY=$(ROUTE_DIRTY)

.PHONY: top top-routed synth-top floorplan-top place-top cts-top route-top gds-top bumps-top early-top \
        picture-top picture-routed-top
top: place-top
top-routed: gds-top

# Stamps of the stages' own outputs follow their files.
$(call stamp,$(TOP_NETLIST)):   $(TOP_NETLIST)
$(call stamp,$(TOP_FLOORPLAN)): $(TOP_FLOORPLAN)
$(call stamp,$(TOP_PLACED)):    $(TOP_PLACED)
$(call stamp,$(TOP_CTS)):       $(TOP_CTS)
$(call stamp,$(TOP_DETAILED)):  $(TOP_DETAILED)
$(call stamp,$(TOP_OUT)/6_final.def): $(TOP_OUT)/6_final.def

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The slices and the PLL stay black boxes.
synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SDC) tools/synth.tcl)
	mkdir -p $(TOP_OUT)/synth
	SYNTH_LEVEL=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SYNTH_SDC) \
	SYNTH_OUT=$(TOP_OUT)/synth SYNTH_BLACKBOXES="inr_slice pll_core" \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_RESET="core_rst_n ring_rst_n" \
	$(SYNTH_RUN) > $(TOP_OUT)/synth/synth.log 2>&1 || (tail -20 $(TOP_OUT)/synth/synth.log; exit 1)
	cat $(TOP_OUT)/synth/summary.rpt

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Every pin shape must lie inside the die and on a track of its layer.
floorplan-top: $(TOP_FLOORPLAN)

$(TOP_FLOORPLAN): $(call stamp,$(TOP_NETLIST) $(TOP_VIEWS) $(SLICE_LEF) $(TOP_SETTINGS) flow/top/read.tcl \
                  flow/top/floorplan.tcl flow/top/power.tcl flow/common/platform.tcl flow/common/scan.tcl \
                  scripts/check_pins_top.py)
	$(TOP_FLOW_ENV) $(PNR_RUN) flow/top/floorplan.tcl > $(TOP_OUT)/2_floorplan.log 2>&1 \
	    || (tail -20 $(TOP_OUT)/2_floorplan.log; exit 1)
	python3 scripts/check_pins_top.py $(TOP_OUT)/2_floorplan.def || (rm -f $@; exit 1)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
place-top: $(TOP_PLACED)

$(TOP_PLACED): $(call stamp,$(TOP_FLOORPLAN) flow/top/place.tcl)
	$(TOP_FLOW_ENV) $(PNR_RUN) flow/top/place.tcl > $(TOP_OUT)/3_place.log 2>&1 \
	    || (tail -20 $(TOP_OUT)/3_place.log; exit 1)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
cts-top: $(TOP_CTS)

$(TOP_CTS): $(call stamp,$(TOP_PLACED) $(TOP_SDC) flow/top/cts.tcl flow/top/figures.tcl)
	$(TOP_FLOW_ENV) $(PNR_RUN) flow/top/cts.tcl > $(TOP_OUT)/4_cts.log 2>&1 \
	    || (tail -20 $(TOP_OUT)/4_cts.log; exit 1)
	grep -E '^(cts|clock)' $(TOP_OUT)/4_cts.log | tail -14

# ------------------------------------------------------------------------------
# Routing and closing
# ------------------------------------------------------------------------------
# The route ends with the detailed route. The closing stage then repairs on extracted wires,
# fills, and writes the final database, DEF, netlist and extracted SPEF.
route-top: $(TOP_ROUTED)

$(TOP_DETAILED): $(call stamp,$(TOP_CTS) $(TOP_SDC) flow/top/route.tcl flow/top/figures.tcl)
	$(TOP_FLOW_ENV) $(PNR_RUN) flow/top/route.tcl > $(TOP_OUT)/5_route.log 2>&1 \
	    || (tail -20 $(TOP_OUT)/5_route.log; exit 1)
	grep -E '^(route|global route|clock)' $(TOP_OUT)/5_route.log

$(TOP_ROUTED): $(call stamp,$(TOP_DETAILED) $(TOP_SDC) flow/top/eco.tcl flow/top/figures.tcl flow/top/modes.tcl flow/common/vt.tcl)
	$(TOP_FLOW_ENV) $(PNR_RUN) flow/top/eco.tcl > $(TOP_OUT)/6_eco.log 2>&1 \
	    || (tail -20 $(TOP_OUT)/6_eco.log; exit 1)
	grep -E '^(eco|route|clock)' $(TOP_OUT)/6_eco.log

$(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.v $(TOP_OUT)/6_final.spef: $(TOP_ROUTED) ;

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The slices come from their own GDS. The PLL is a black box, and the fake SRAMs inside the
# slices stay empty cells.
gds-top: $(TOP_GDS)

$(TOP_GDS): $(call stamp,$(TOP_OUT)/6_final.def $(SLICE_GDS) flow/top/gds.py)
	GDS_TOP=$(TOP) GDS_DEF=$(TOP_OUT)/6_final.def GDS_OUT=$(TOP_GDS) \
	GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	GDS_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	          $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	          $(SLICE_LEF) views/pll_core.lef" \
	GDS_CELLS="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	GDS_BLOCKS="$(SLICE_GDS)" GDS_ALLOW_EMPTY='pll_core' \
	python3 flow/top/gds.py > $(TOP_OUT)/6_gds.log 2>&1 || (tail -20 $(TOP_OUT)/6_gds.log; exit 1)
	cat $(TOP_OUT)/6_gds.log

# ------------------------------------------------------------------------------
# Bump list
# ------------------------------------------------------------------------------
# The power table of signoff/inr_top.toml holds the bump list, so that every sign-off run can
# read it. The list is written again from the grid and must equal the table.
bumps-top: $(TOP_BUMPS)
	sed -n '/^\[power\]/,/^$$/p' signoff/inr_top.toml | sed '/^$$/d' | diff -q - $(TOP_BUMPS) > /dev/null \
	    || (echo "signoff/inr_top.toml: the power table differs from $(TOP_BUMPS)"; exit 1)

$(TOP_BUMPS): $(call stamp,$(TOP_FLOORPLAN) flow/top/bumps.tcl)
	$(TOP_FLOW_ENV) $(PNR_RUN) flow/top/bumps.tcl > $(TOP_OUT)/bumps.log 2>&1 \
	    || (tail -20 $(TOP_OUT)/bumps.log; exit 1)
	grep '^bumps:' $(TOP_OUT)/bumps.log

# ------------------------------------------------------------------------------
# Drop probe
# ------------------------------------------------------------------------------
# A quick look at static drop while the grid changes (scripts/ir_probe.tcl), on IR_DB with the
# grid drawn again from IR_GRID when one is given, and the bumps of the sign-off power table.
# Sign-off's ir check gives the figures that count.
IR_DB    ?= $(TOP_ROUTED)
IR_GRID  ?=
IR_BUMPS ?= signoff/inr_top.toml
IR_OUT   ?= $(TOP_OUT)/ir_probe
# Each slice's power, from the slice's own sign-off (slice sign-off 5 read 138 to 141 mW).
IR_SLICE_MW ?= 141

.PHONY: ir-probe-top
ir-probe-top:
	mkdir -p $(IR_OUT)
	python3 scripts/ir_probe_sources.py $(IR_BUMPS) $(IR_OUT)
	$(TOP_FLOW_ENV) IR_DB=$(IR_DB) IR_GRID=$(IR_GRID) IR_SOURCES=$(IR_OUT) IR_OUT=$(IR_OUT) IR_SLICE_MW=$(IR_SLICE_MW) \
	    $(PNR_RUN) scripts/ir_probe.tcl > $(IR_OUT)/probe.log 2>&1 || (tail -20 $(IR_OUT)/probe.log; exit 1)
	grep -q '^ir_probe: done' $(IR_OUT)/probe.log
	python3 scripts/ir_probe_summary.py $(IR_OUT)

# ------------------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------------------
early-top: $(TOP_PLACED)
	signoff run signoff/inr_top.toml --early $(TOP_OUT)/3_place.def -D slice_views=$(SLICE_VIEWS)

picture-top: $(TOP_PLACED)
	PICTURE_DEF=$(TOP_OUT)/3_place.def PICTURE_PNG=$(CURDIR)/doc/images/inr_top_placed.png \
	SLICE_LEF=$(SLICE_LEF) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/top/picture.tcl

picture-routed-top: $(TOP_ROUTED)
	PICTURE_DEF=$(TOP_OUT)/6_final.def PICTURE_PNG=$(CURDIR)/doc/images/inr_top_routed.png \
	SLICE_LEF=$(SLICE_LEF) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/top/picture_routed.tcl
