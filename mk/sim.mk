# ==============================================================================
# sim.mk: slice and top testbench runs
# ==============================================================================

include tools/sim.mk

SIM_BUILD     := $(BUILD)/sim
SIM_JOBS      ?= 3

# -------- Sources --------
SIM_MODELS    := views/fakeram7_64x256.sv views/fakeregfile_128x64.sv
SIM_COMMON    := $(sort $(wildcard rtl/common/*_pkg.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SIM_SLICE_RTL := $(sort $(wildcard rtl/slice/*_pkg.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard rtl/slice/*.sv)))
SIM_TOP_RTL   := $(sort $(wildcard rtl/top/*_pkg.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
SIM_TB_COMMON := tb/inr_model_pkg.sv tb/inr_slice_tb_board.sv tb/inr_slice_tb_switch.sv
SIM_SLICE_TB  := $(SIM_TB_COMMON) tb/inr_slice_tb.sv
SIM_TOP_TB    := $(SIM_TB_COMMON) $(sort $(wildcard tb/inr_top_tb_*.sv)) tb/inr_top_tb.sv

SIM_SLICE_FILES := $(SIM_MODELS) $(SIM_COMMON) $(SIM_SLICE_RTL) $(SIM_SLICE_TB)
SIM_TOP_FILES   := $(SIM_MODELS) views/pll_core.sv $(SIM_COMMON) $(SIM_SLICE_RTL) $(SIM_TOP_RTL) $(SIM_TOP_TB)

# -------- Runs (test.seed) --------
SLICE_RUNS ?= formats.1 formats.2 workload.1 mx.1 order.1 addr48.1 alternate.1 reset.1 \
              errors.1 quarantine.1 quarantine_late.1 timeout_window.1 credits.1 backpressure.1
TOP_RUNS   ?= formats.1 formats.2 workload.1 mx.1 order.1 addr48.1 alternate.1 core_reset.1 \
              ring_reset.1 errors.1 quarantine.1 tags.1

SLICE_PERIOD ?= 0.64
TOP_PERIOD   ?= 6.4

VERILATOR_BENCH = $(VERILATOR) --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY

.PHONY: sim sim-slice sim-top sim-slice-4state sim-top-4state sim-window
sim: sim-slice sim-top

# A run passes when its last line is BENCH PASS; every run goes ahead, and
# the target fails at the end if one did not pass.
define run_bench
	@mkdir -p $(1); rm -f $(1)/failed; \
	for run in $(2); do \
	  test=$${run%.*}; seed=$${run##*.}; log=$(1)/$$test.$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(3) +test=$$test +seed=$$seed +period_ns=$(4) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; echo $$run >> $(1)/failed; fi; \
	  printf '%-22s %-5s %6.2f s  %s\n' "$$run" $$verdict $$(echo "$$end - $$start" | bc) \
	    "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	if [ -f $(1)/failed ]; then echo "failed: $$(cat $(1)/failed | tr '\n' ' ')"; exit 1; fi
endef

# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------
$(SIM_BUILD)/slice/obj/Vinr_slice_tb: $(SIM_SLICE_FILES)
	mkdir -p $(SIM_BUILD)/slice/obj
	$(VERILATOR_BENCH) --top-module inr_slice_tb -Mdir $(SIM_BUILD)/slice/obj $(SIM_SLICE_FILES) \
	  > $(SIM_BUILD)/slice-build.log 2>&1 || (tail -30 $(SIM_BUILD)/slice-build.log; exit 1)

$(SIM_BUILD)/top/obj/Vinr_top_tb: $(SIM_TOP_FILES)
	mkdir -p $(SIM_BUILD)/top/obj
	$(VERILATOR_BENCH) --top-module inr_top_tb -Mdir $(SIM_BUILD)/top/obj $(SIM_TOP_FILES) \
	  > $(SIM_BUILD)/top-build.log 2>&1 || (tail -30 $(SIM_BUILD)/top-build.log; exit 1)

sim-slice: $(SIM_BUILD)/slice/obj/Vinr_slice_tb
	$(call run_bench,$(SIM_BUILD)/slice/runs,$(SLICE_RUNS),$<,$(SLICE_PERIOD))

sim-top: $(SIM_BUILD)/top/obj/Vinr_top_tb
	$(call run_bench,$(SIM_BUILD)/top/runs,$(TOP_RUNS),$<,$(TOP_PERIOD))

# ------------------------------------------------------------------------------
# Four-state simulator
# ------------------------------------------------------------------------------
sim-slice-4state:
	@mkdir -p $(SIM_BUILD)/slice-4state
	$(call run_bench,$(SIM_BUILD)/slice-4state,$(SLICE_RUNS),$(SIM) $(SIM_RUN_FLAGS) $(SIM_TOP_FLAG) inr_slice_tb $(SIM_SLICE_FILES),$(SLICE_PERIOD))

sim-top-4state:
	@mkdir -p $(SIM_BUILD)/top-4state
	$(call run_bench,$(SIM_BUILD)/top-4state,$(TOP_RUNS),$(SIM) $(SIM_RUN_FLAGS) $(SIM_TOP_FLAG) inr_top_tb $(SIM_TOP_FILES),$(TOP_PERIOD))

# ------------------------------------------------------------------------------
# Window sizes
# ------------------------------------------------------------------------------
# The window is set by a define at build time, so the sign-off bench itself
# never overrides the slice's parameter.
WINDOW_SIZES ?= 48 224

$(SIM_BUILD)/window%/obj/Vinr_slice_tb: $(SIM_SLICE_FILES)
	mkdir -p $(SIM_BUILD)/window$*/obj
	$(VERILATOR_BENCH) -DINR_WINDOW=$* --top-module inr_slice_tb -Mdir $(SIM_BUILD)/window$*/obj \
	  $(SIM_SLICE_FILES) > $(SIM_BUILD)/window$*-build.log 2>&1 || (tail -30 $(SIM_BUILD)/window$*-build.log; exit 1)

sim-window: $(foreach w,$(WINDOW_SIZES),$(SIM_BUILD)/window$(w)/obj/Vinr_slice_tb)
	@for w in $(WINDOW_SIZES); do \
	  echo "WINDOW $$w"; \
	  $(MAKE) --no-print-directory sim-window-run WINDOW_RUN=$$w || exit 1; \
	done

sim-window-run:
	$(call run_bench,$(SIM_BUILD)/window$(WINDOW_RUN)/runs,workload.1,$(SIM_BUILD)/window$(WINDOW_RUN)/obj/Vinr_slice_tb,$(SLICE_PERIOD))

# ------------------------------------------------------------------------------
# Source lists, for other tools
# ------------------------------------------------------------------------------
.PHONY: sim-files
sim-files:
	@echo "slice: $(SIM_SLICE_FILES)"
	@echo "top: $(SIM_TOP_FILES)"
