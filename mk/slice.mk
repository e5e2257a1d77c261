# ==============================================================================
# slice.mk: slice synthesis, layout, GDS and views
# ==============================================================================

SLICE        := inr_slice
SLICE_OUT    := $(BUILD)/$(SLICE)
SLICE_RTL    ?= $(shell python3 -c 'import json; print(*json.load(open("designs/inr_slice.json"))["files"])')
SLICE_SDC    := constraints/inr_slice_func.sdc
SLICE_MACROS := fakeram7_64x256 fakeregfile_128x64

SLICE_NETLIST   := $(SLICE_OUT)/synth/$(SLICE).v
SLICE_FLOORPLAN := $(SLICE_OUT)/1_floorplan.odb
SLICE_PLACED    := $(SLICE_OUT)/2_place.odb
SLICE_CTS       := $(SLICE_OUT)/3_cts.odb
SLICE_ROUTED    := $(SLICE_OUT)/4_route.odb
SLICE_DEF       := $(SLICE_OUT)/4_route.def
SLICE_FINAL_V   := $(SLICE_OUT)/5_final.v
SLICE_SPEF      := $(SLICE_OUT)/5_final.spef
SLICE_GDS       := $(SLICE_OUT)/5_final.gds
SLICE_VIEWS     := $(SLICE_OUT)/views
SLICE_LEF       := $(SLICE_VIEWS)/$(SLICE).lef

SLICE_FLOW_ENV = FLOW_OUT=$(SLICE_OUT) FLOW_NETLIST=$(SLICE_NETLIST) \
                 FLOW_SDC=$(SLICE_SDC) FLOW_MACROS="$(SLICE_MACROS)"

# Settings read by every layout stage.
SLICE_SETTINGS := flow/slice/config.tcl flow/common/platform.tcl $(PNR_SETTINGS)

.PHONY: slice slice-routed synth-slice floorplan-slice place-slice cts-slice route-slice gds-slice \
        views-slice picture-slice
slice: place-slice
slice-routed: gds-slice

# Stamps of the stages' own outputs follow their files.
$(call stamp,$(SLICE_NETLIST)):   $(SLICE_NETLIST)
$(call stamp,$(SLICE_FLOORPLAN)): $(SLICE_FLOORPLAN)
$(call stamp,$(SLICE_PLACED)):    $(SLICE_PLACED)
$(call stamp,$(SLICE_CTS)):       $(SLICE_CTS)
$(call stamp,$(SLICE_ROUTED)):    $(SLICE_ROUTED)
$(call stamp,$(SLICE_DEF)):       $(SLICE_DEF)
$(call stamp,$(SLICE_SPEF)):      $(SLICE_SPEF)
$(call stamp,$(SLICE_GDS)):       $(SLICE_GDS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth-slice: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(call stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl)
	mkdir -p $(SLICE_OUT)/synth
	SYNTH_LEVEL=$(SLICE) SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_OUT=$(SLICE_OUT)/synth SYNTH_MACROS="$(SLICE_MACROS)" SYNTH_RESET=rst_n \
	$(SYNTH_RUN) > $(SLICE_OUT)/synth/synth.log 2>&1 || (tail -20 $(SLICE_OUT)/synth/synth.log; exit 1)
	cat $(SLICE_OUT)/synth/summary.rpt

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
floorplan-slice: $(SLICE_FLOORPLAN)

$(SLICE_FLOORPLAN): $(call stamp,$(SLICE_NETLIST) flow/slice/floorplan.tcl flow/slice/pdn.tcl flow/slice/pins.txt \
                    flow/common/scan.tcl $(SLICE_SETTINGS))
	$(SLICE_FLOW_ENV) $(PNR_RUN) flow/slice/floorplan.tcl > $(SLICE_OUT)/1_floorplan.log 2>&1 \
	    || (tail -20 $(SLICE_OUT)/1_floorplan.log; exit 1)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
place-slice: $(SLICE_PLACED)

$(SLICE_PLACED): $(call stamp,$(SLICE_FLOORPLAN) flow/slice/place.tcl flow/common/scan.tcl $(SLICE_SETTINGS))
	$(SLICE_FLOW_ENV) $(PNR_RUN) flow/slice/place.tcl > $(SLICE_OUT)/2_place.log 2>&1 \
	    || (tail -20 $(SLICE_OUT)/2_place.log; exit 1)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
cts-slice: $(SLICE_CTS)

$(SLICE_CTS): $(call stamp,$(SLICE_PLACED) $(SLICE_SDC) flow/slice/cts.tcl flow/slice/figures.tcl $(SLICE_SETTINGS))
	$(SLICE_FLOW_ENV) $(PNR_RUN) flow/slice/cts.tcl > $(SLICE_OUT)/3_cts.log 2>&1 \
	    || (tail -20 $(SLICE_OUT)/3_cts.log; exit 1)
	grep -E '^(cts|clock)' $(SLICE_OUT)/3_cts.log | tail -12

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The route also writes the DEF, the final netlist and the extracted SPEF.
route-slice: $(SLICE_ROUTED)

$(SLICE_ROUTED): $(call stamp,$(SLICE_CTS) $(SLICE_SDC) flow/slice/route.tcl flow/slice/figures.tcl flow/common/vt.tcl $(SLICE_SETTINGS))
	$(SLICE_FLOW_ENV) $(PNR_RUN) flow/slice/route.tcl > $(SLICE_OUT)/4_route.log 2>&1 \
	    || (tail -20 $(SLICE_OUT)/4_route.log; exit 1)
	grep -E '^(route|global route|clock)' $(SLICE_OUT)/4_route.log

$(SLICE_DEF) $(SLICE_FINAL_V) $(SLICE_SPEF): $(SLICE_ROUTED) ;

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The fake SRAMs have no layout and stay empty cells, as black boxes.
gds-slice: $(SLICE_GDS)

$(SLICE_GDS): $(call stamp,$(SLICE_DEF) flow/slice/gds.py)
	GDS_TOP=$(SLICE) GDS_DEF=$(SLICE_DEF) GDS_OUT=$(SLICE_GDS) \
	GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	GDS_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	          $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	          $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	GDS_CELLS="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	GDS_ALLOW_EMPTY='fake(ram|regfile).*' \
	python3 flow/slice/gds.py > $(SLICE_OUT)/5_gds.log 2>&1 || (tail -20 $(SLICE_OUT)/5_gds.log; exit 1)
	cat $(SLICE_OUT)/5_gds.log

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# One session for each corner; the typical one also writes the LEF.
views-slice: $(SLICE_LEF)

$(SLICE_LEF): $(call stamp,$(SLICE_ROUTED) $(SLICE_SPEF) $(SLICE_SDC) $(SLICE_GDS) flow/slice/abstract.tcl \
                            flow/slice/abstract_edges.py flow/slice/config.tcl)
	mkdir -p $(SLICE_VIEWS)
	for corner in SS FF; do \
	    $(SLICE_FLOW_ENV) VIEW_CORNER=$$corner $(PNR_RUN) flow/slice/abstract.tcl \
	        > $(SLICE_VIEWS)/abstract_$$corner.log 2>&1 || { tail -20 $(SLICE_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	$(SLICE_FLOW_ENV) VIEW_CORNER=TT VIEW_LEF=1 $(PNR_RUN) flow/slice/abstract.tcl \
	    > $(SLICE_VIEWS)/abstract_TT.log 2>&1 || (tail -20 $(SLICE_VIEWS)/abstract_TT.log; exit 1)
	python3 flow/slice/abstract_edges.py $(SLICE_LEF) $(SLICE_GDS)
	ls -l $(SLICE_VIEWS)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
picture-slice: $(call stamp,$(SLICE_DEF) flow/slice/picture.tcl)
	PICTURE_DEF=$(SLICE_DEF) PICTURE_PNG=$(CURDIR)/doc/images/inr_slice_routed.png \
	FLOW_MACROS="$(SLICE_MACROS)" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -gui -exit flow/slice/picture.tcl
