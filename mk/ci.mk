# ==============================================================================
# ci.mk: landing checks
# ==============================================================================

CI_OUT   := $(BUILD)/ci

# Coverage joins the function steps from the RTL freeze on. Each of the
# mutant check's equivalence proofs can take 21 GB, so the function steps run
# on fewer cores than the flow.
CI_FUNCTION_JOBS ?= 2
CI_STEPS ?= lock convert xcheck \
            slice-function top-function \
            slice-flow slice-checks slice-early slice-equiv \
            top-flow top-checks top-early top-equiv

.PHONY: ci
ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci.sh

# ------------------------------------------------------------------------------
# Lock, unit checks and function
# ------------------------------------------------------------------------------
.PHONY: ci-lock ci-convert ci-xcheck ci-slice-function ci-top-function
ci-lock:
	signoff lock

ci-convert: test-convert

ci-xcheck: xcheck

ci-slice-function:
	signoff run signoff/inr_slice.toml -j $(CI_FUNCTION_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice-function

ci-top-function:
	signoff run signoff/inr_top.toml -j $(CI_FUNCTION_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-function

# ------------------------------------------------------------------------------
# Slice layout
# ------------------------------------------------------------------------------
.PHONY: ci-slice-flow ci-slice-checks ci-slice-early ci-slice-equiv
ci-slice-flow: slice-routed views-slice

ci-slice-checks:
	python3 scripts/check_floorplan.py $(SLICE_OUT)/2_place.def flow/slice/config.tcl
	python3 scripts/check_flow_slack.py inr_slice place $(SLICE_OUT)/2_place_ends.rpt $(SLICE_OUT)/2_place_hold.rpt
	python3 scripts/check_flow_slack.py inr_slice route $(SLICE_OUT)/4_route_ends.rpt $(SLICE_OUT)/4_route_hold.rpt \
	    $(SLICE_OUT)/4_route_drc.rpt
	$(MAKE) --no-print-directory check-scan-slice

ci-slice-early:
	signoff run signoff/inr_slice.toml -j $(THREADS) --early $(SLICE_OUT)/2_place.def --out $(CI_OUT)/slice-early

ci-slice-equiv: equiv-slice

# ------------------------------------------------------------------------------
# Top layout
# ------------------------------------------------------------------------------
.PHONY: ci-top-flow ci-top-checks ci-top-early ci-top-equiv
# The top's first routing pass misses timing, so the route goes on past its
# guard, and the misses stand in signoff/pending.
ci-top-flow:
	$(MAKE) --no-print-directory route-top ROUTE_DIRTY=1

ci-top-checks:
	python3 scripts/check_flow_slack.py inr_top place $(TOP_OUT)/3_place_ends.rpt $(TOP_OUT)/3_place_hold.rpt
	python3 scripts/check_floorplan_top.py $(TOP_OUT)/3_place.def $(SLICE_LEF)
	python3 scripts/check_flow_slack.py inr_top route $(TOP_OUT)/6_final_ends.rpt $(TOP_OUT)/6_final_hold.rpt \
	    $(TOP_OUT)/6_final_drc.rpt --hold shift_hold_slow=$(TOP_OUT)/6_final_shift_hold_slow.rpt \
	    --hold shift_hold_fast=$(TOP_OUT)/6_final_shift_hold_fast.rpt
	$(MAKE) --no-print-directory check-scan-top

ci-top-early:
	signoff run signoff/inr_top.toml -j $(THREADS) --early $(TOP_OUT)/3_place.def \
	    -D slice_views=$(SLICE_VIEWS) --out $(CI_OUT)/top-early

ci-top-equiv: equiv-top
