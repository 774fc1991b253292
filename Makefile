# Gannet-CFR build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/gannet_cfr.toml
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

include tools/sim.mk
include flow/flow.mk
-include tools/equiv.mk
include eco/eco.mk
include recovery/recovery.mk
include monitor/monitor.mk
include fast/fast.mk
include fast/bench.mk
include area/area.mk
include area/mutants.mk

.PHONY: all model-test cases-check bench bench-reset bench-lanes2 bench-probes lanes3-refused function early check-floorplan ci signoff clean scan-shift xcheck xcheck-rtl own-checks stall-report check-models views

all: place

# Reference model and vectors
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	cp -r model build/cases-check/model
	cd build/cases-check && mkdir -p tests/cases && $(PYTHON) model/make_cases.py > make_cases.log
	diff -r -q -x reach build/cases-check/tests/cases tests/cases
	@echo "cases: tests/cases matches its generator"

# Testbench runs in the simulator
bench:
	$(PYTHON) scripts/run_bench.py --sim "$(SIM_RUN)" --out build/bench

bench-lanes2:
	$(PYTHON) scripts/run_bench.py --sim "$(SIM_RUN)" --out build/bench-lanes2 --define GANNET_LANES=2 --only "+case=smoke2"

# The ingress reset bench, with the runs that the sign-off configuration gives it
bench-reset:
	$(PYTHON) scripts/run_bench.py --sim "$(SIM_RUN)" --out build/bench-reset --extra-bench $(CONFIG)

# Count the hazards that two runs must reach, with probes bound into the design
bench-probes:
	$(PYTHON) scripts/run_bench.py --sim "$(SIM_RUN)" --out build/bench-probes --probes \
	    --only "+case=table_stall +gap=0 +probe_min_stall_table1_writes=10" \
	    --only "+case=refill_gaps +gap=0 +probe_min_refill_waits=100"

# Three lanes must stop elaboration
LANES_REFUSED ?= 3
lanes3-refused:
	@mkdir -p build
	@if $(SIM_ELAB) +define+GANNET_LANES=$(LANES_REFUSED) $(wildcard tb/models/*.sv) $(RTL) --top gannet_cfr > build/lanes3.log 2>&1; then \
	    echo "lanes3: elaboration passed at LANES = 3"; exit 1; fi
	@grep -q "LANES" build/lanes3.log || { echo "lanes3: elaboration failed for another reason"; cat build/lanes3.log; exit 1; }
	@echo "lanes3: LANES = 3 refused at elaboration"

# Sign-off checks that need only the sources
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

# Constraints and taps on the placed design
early: $(FLOW_BUILD)/6_detail_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/6_detail_place.def --out build/signoff-early

check-floorplan: $(FLOW_BUILD)/6_detail_place.odb
	$(PYTHON) flow/check_floorplan.py $(FLOW_BUILD)/6_detail_place.def --chains

ci: model-test cases-check bench bench-reset bench-lanes2 bench-probes lanes3-refused xcheck-rtl function place check-floorplan scan-shift xcheck equiv early \
    eco-function eco-bench-reset fast-ci area-ci

# The speed grade's sources, bench runs and placed layout
.PHONY: fast-ci
fast-ci: fast-faults-check fast-cases-check fast-bench fast-bench-reset fast-bench-48 fast-bench-dense fast-bench-reach fast-bench-lanes2 \
    fast-bench-probes fast-function fast-equiv-stitched fast-equiv-merged fast-check-floorplan fast-early

# Release 2.1's sources against the grade's, its bench runs and its placed layout
.PHONY: area-ci
area-ci: area-faults-check area-compare area-compare-anytime area-bench area-bench-reset area-bench-48 area-bench-dense area-bench-reach \
    area-bench-lanes2 area-bench-probes area-function area-equiv-stitched area-equiv-merged area-equiv-merged-fault \
    area-check-floorplan area-early

# The grade's netlist after global placement and chain stitching, before the clock gate copies, proved equal to its
# RTL, as release 1.0's placed netlist is
.PHONY: fast-equiv-stitched
fast-equiv-stitched: $(FAST_BUILD)/5_scan_stitch.odb
	$(MAKE) equiv EQUIV_LAYOUT=$(FAST_BUILD)/5_scan_stitch EQUIV_PLACED_NET=$(FAST_BUILD)/netlist/5_scan_stitch.v \
	    EQUIV_STAGES=$(FAST_BUILD)/synth/stages EQUIV_DIR=$(FAST_BUILD)/equiv_stitched FLOW_RTL="$(FAST_RTL_LIST)"

# The grade's placed netlist, with the clock gate copies merged back by scripts/merge_gate_copies.tcl (gate inputs
# moved to their canonical nets through buffers, inverter pairs and repair's copies of a driver, gates of one cell
# with equal inputs joined), proved equal to its RTL. The merge changes no register's clock, enable or data, so the
# proof holds for the placed netlist with the copies; scripts/check_cell_functions.py checks the cell functions
# that the merge assumes against the kit's Liberty.
MERGE_GATES := ^ICG
MERGE_BUFFERS := ^(BUF|HB)
MERGE_INVERTERS := ^INV
MERGE_LIB_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
merge_copies = MERGE_DEF=$(abspath $(1)) MERGE_VERILOG=$(abspath $(2)).part MERGE_GATES='$(MERGE_GATES)' \
    MERGE_BUFFERS='$(MERGE_BUFFERS)' MERGE_INVERTERS='$(MERGE_INVERTERS)' \
    $(FLOW_PNR) scripts/merge_gate_copies.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }; \
    grep -h "^Connected\|^Merged\|^Joined\|^Renamed\|^Removed" $(2).log; \
    $(PYTHON) scripts/check_cell_functions.py --lib-dir $(MERGE_LIB_DIR) --buffers '$(MERGE_BUFFERS)' \
        --inverters '$(MERGE_INVERTERS)' $(2).log || exit 1; \
    mv $(2).part $(2)

%/netlist/6_detail_place_merged.v: %/6_detail_place.odb scripts/merge_gate_copies.tcl scripts/check_cell_functions.py
	@mkdir -p $(@D)
	@$(call merge_copies,$*/6_detail_place.def,$@)

.PHONY: fast-equiv-merged area-equiv-merged fast-equiv-merged-fault area-equiv-merged-fault
fast-equiv-merged: $(FAST_BUILD)/netlist/6_detail_place_merged.v
	$(MAKE) equiv EQUIV_NET=$< EQUIV_STAGES=$(FAST_BUILD)/synth/stages EQUIV_DIR=$(FAST_BUILD)/equiv_merged \
	    FLOW_RTL="$(FAST_RTL_LIST)"

area-equiv-merged:
	$(AREA_MAKE) fast-equiv-merged

# The merged proof seen to fail: release 2.1's placed layout with one copy of the fetch gate on the apply gate's
# enable, which the merge then joins to the apply gate
fast-equiv-merged-fault: $(FAST_BUILD)/6_detail_place.odb scripts/fault_gate_copy.tcl scripts/merge_gate_copies.tcl \
    scripts/check_cell_functions.py
	rm -rf $(FAST_BUILD)/merge_fault
	mkdir -p $(FAST_BUILD)/merge_fault
	FAULT_DEF=$(abspath $(FAST_BUILD)/6_detail_place.def) \
	    FAULT_OUT=$(abspath $(FAST_BUILD)/merge_fault/6_detail_place.def) \
	    FAULT_COPY=u_engine.u_fetch_gate.u_icg_leaf1 FAULT_FROM=u_engine.u_apply_gate.u_icg_leaf0 \
	    $(FLOW_PNR) scripts/fault_gate_copy.tcl > $(FAST_BUILD)/merge_fault/fault.log 2>&1 \
	    || { tail -20 $(FAST_BUILD)/merge_fault/fault.log; exit 1; }
	grep -h "^Fault:" $(FAST_BUILD)/merge_fault/fault.log
	@$(call merge_copies,$(FAST_BUILD)/merge_fault/6_detail_place.def,$(FAST_BUILD)/merge_fault/merged.v)
	$(MAKE) equiv-refused EQUIV_NET=$(FAST_BUILD)/merge_fault/merged.v EQUIV_STAGES=$(FAST_BUILD)/synth/stages \
	    EQUIV_DIR=$(FAST_BUILD)/merge_fault/equiv FLOW_RTL="$(FAST_RTL_LIST)"

area-equiv-merged-fault:
	$(AREA_MAKE) fast-equiv-merged-fault

# Whole sign-off of the final layout, then the project's own checks on it
FINAL_DEF := $(FLOW_FINAL)/$(FLOW_DESIGN).def

# The release run: every release's layout, sign-off and own checks, releases side by side.
#
# signoff-R builds what release R's layout and sign-off read, runs the whole sign-off of R, then the project's own
# checks on R's layout, and fails if either fails. Releases 1.1 to 1.3 wait only for the layout that their stage starts
# from; releases 2.0 and 2.1 start from synthesis. Each sign-off writes build/signoff/NAME and each release's own checks
# write into its own build folder (release 1.0's into build/), with a simulator cache of its own, so that releases side
# by side overwrite nothing of each other's. make signoff runs them with -k, so that a failing release fails the run
# while the others go on to their verdicts, prints each release's verdict and the peak memory and disk of the run, and
# reports release 2.1's starting utilization, which signoff/pending lists where it misses.
#
# Threads are pinned, so that the run repeats: 4 for every synthesis, layout, view and timing session (FLOW_THREADS,
# with which the recorded layouts were built; another count may change a layout), SIGNOFF_CORES for each sign-off run,
# and OWN_THREADS for the model check and the ECO's mutants. Three releases at once peaked at 31.7 GiB in r38, and
# two sign-offs alone at 21.5 GiB, so a machine takes SIGNOFF_JOBS releases at once where
#     cores  >= SIGNOFF_JOBS x SIGNOFF_CORES, with SIGNOFF_CORES at least 4
#     memory >= SIGNOFF_JOBS x 11 GiB + 6 GiB
# 15 cores and 48 GiB take 3 jobs of 5 cores (the default); 8 cores and 24 GiB take 1 job of 8 cores, which signs off
# one release at a time.
SIGNOFF_JOBS ?= 3
SIGNOFF_CORES ?= 5
OWN_THREADS ?= 4
# Options for every sign-off run, for trials of the run itself: with --only, a sign-off is no sign-off (SIGNOFF PARTIAL)
SIGNOFF_ARGS ?=
# After a release's verdict and own checks, remove the copies of its layout that the sign-off's fault runs wrote and
# the simulator's compiled objects from its sign-off folder; logs, reports and figures stay. Empty keeps them.
SIGNOFF_PRUNE ?= 1
SIGNOFF_STATUS := build/release-status
# The longest sign-offs first: release 1.2's, behind the chain of layouts from release 1.0, and release 2.0's, so
# that make gives them the free job slots before the others
SIGNOFF_ORDER := 1.2 2.0 1.3 2.1 1.1 1.0
# The sign-off runs no make of this run's: its fault commands start make afresh in their copies
SIGNOFF_RUN = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff_prune = if [ -d $(1) ]; then find $(1) -path '*/faults/*/run/layout/final.*' -type f -delete; \
    find $(1) -type d -name obj -prune -exec rm -rf {} +; fi

# Release R ($(1)): sign-off configuration $(2), sign-off folder $(3), own checks $(4), own build folder $(5).
# The layout's targets are the rule's prerequisites, except where $(6) names a make run that builds them first.
define release_signoff
.PHONY: signoff-$(1)
signoff-$(1):
	@mkdir -p $(SIGNOFF_STATUS) $(5)/own
	@rm -f $(SIGNOFF_STATUS)/$(1)
	$(6)
	@echo "signoff-$(1): sign-off of $(2)"
	@$(SIGNOFF_RUN) $(2); status=$$$$?; \
	echo "signoff-$(1): own checks"; \
	SIM_CACHE=$(abspath $(5))/own/sim-cache $$(MAKE) $(4); own=$$$$?; \
	echo "sign-off exit $$$$status, own checks exit $$$$own" > $(SIGNOFF_STATUS)/$(1); \
	$(if $(SIGNOFF_PRUNE),$(call signoff_prune,$(3));) \
	[ $$$$status -eq 0 ] && [ $$$$own -eq 0 ] || { echo "signoff-$(1): FAIL (sign-off exit $$$$status, own checks exit $$$$own)"; exit 1; }; \
	echo "signoff-$(1): sign-off and own checks passed"
endef

$(eval $(call release_signoff,1.0,$(CONFIG),build/signoff/gannet_cfr,own-checks,build/gannet_cfr))
$(eval $(call release_signoff,1.1,$(ECO_CONFIG),build/signoff/gannet_cfr_last_symbol,own-checks-eco,$(ECO_BUILD)))
$(eval $(call release_signoff,1.2,$(LP_CONFIG),build/signoff/gannet_cfr_low_power,own-checks-lp,$(LP_BUILD)))
$(eval $(call release_signoff,1.3,$(MA_CONFIG),build/signoff/gannet_cfr_monitor_access,own-checks-ma,$(MA_BUILD)))
$(eval $(call release_signoff,2.0,$(FAST_CONFIG),build/signoff/gannet_cfr_fast,own-checks-fast,$(FAST_BUILD)))
$(eval $(call release_signoff,2.1,$(AREA_CONFIG),build/signoff/gannet_cfr_fast_area,own-checks-area,$(AREA_BUILD),\
    $$(AREA_MAKE) fast-final fast-handoff fast-handoff-shift))

signoff-1.0: final handoff handoff-shift
signoff-1.1: eco-final eco-handoff eco-handoff-shift eco-src
signoff-1.2: lp-final lp-handoff lp-handoff-shift
signoff-1.3: ma-final ma-handoff ma-handoff-shift
signoff-2.0: fast-final fast-handoff fast-handoff-shift
# Release 2.1's make run checks the patched sources of release 1.1, which this run builds once beforehand
signoff-2.1: $(ECO_SRC)/design.json

signoff:
	@rm -rf $(SIGNOFF_STATUS) build/resources
	@mkdir -p $(SIGNOFF_STATUS)
	@$(PYTHON) scripts/resources.py --out build/resources --while $$$$ > /dev/null & watcher=$$!; \
	start=$$(date +%s); \
	$(MAKE) -k -j $(SIGNOFF_JOBS) --output-sync=recurse $(addprefix signoff-,$(SIGNOFF_ORDER)); status=$$?; \
	$(MAKE) --no-print-directory area-check-utilization \
	    || echo "signoff: release 2.1's starting utilization is listed in signoff/pending"; \
	kill $$watcher; wait $$watcher || { echo "signoff: the resource figures could not be read"; status=1; }; \
	for release in $(sort $(SIGNOFF_ORDER)); do \
	    printf 'signoff: release %s: %s\n' $$release "$$(cat $(SIGNOFF_STATUS)/$$release 2>/dev/null || echo 'no verdict: its layout or views were not built')"; \
	done; \
	cat build/resources/summary.txt; \
	echo "signoff: $$(( $$(date +%s) - start )) s with SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_CORES=$(SIGNOFF_CORES), exit $$status"; \
	exit $$status

own-checks: final
	$(PYTHON) flow/check_floorplan.py $(FINAL_DEF) --chains
	$(MAKE) scan-shift xcheck LAYOUT_DEF=$(FINAL_DEF)
	$(MAKE) stall-report
	$(MAKE) check-models
	$(MAKE) bench-reset

# Timing models of both modes against the routed block of a layout folder, one session a corner, mode and side.
# Call it once for each folder, with the name of the target and an output folder.
define model_check
.PHONY: $(1)
$(1): $(2)/handoff/$(FLOW_DESIGN).lef \
    $(foreach corner,$(FLOW_VIEW_CORNERS),$(2)/handoff/shift/$(FLOW_DESIGN)_$(corner).lib)
	$(PYTHON) scripts/check_models.py --handoff $(2)/handoff --layout $(2) --threads $(OWN_THREADS) --out $(3)
endef

$(eval $(call model_check,check-models,$(FLOW_BUILD),build/check_models))
$(eval $(call model_check,check-models-eco,$(ECO_BUILD),$(ECO_BUILD)/own/check_models))
$(eval $(call model_check,check-models-lp,$(LP_BUILD),$(LP_BUILD)/own/check_models))
$(eval $(call model_check,check-models-ma,$(MA_BUILD),$(MA_BUILD)/own/check_models))

# Copy the abstract and timing models that the sign-off compares with each build
views: handoff
	cp $(FLOW_HANDOFF)/$(FLOW_DESIGN).lef $(FLOW_HANDOFF)/$(FLOW_DESIGN)_*.lib views/

# Stall net slack and buffer depth from routed timing at SS and FF
STALL_FINAL ?= $(FLOW_FINAL)
STALL_CONSTRAINTS ?= constraints/gannet_cfr_func.sdc
OWN_OUT ?= build

stall-report: final
	@mkdir -p $(OWN_OUT)/stall
	@for corner in SS FF; do \
	    STALL_CORNER=$$corner STALL_DEF=$(STALL_FINAL)/$(FLOW_DESIGN).def \
	    STALL_SPEF=$(STALL_FINAL)/$(FLOW_DESIGN)_$$corner.spef \
	    STALL_SDC=$(STALL_CONSTRAINTS) openroad -exit -no_splash scripts/stall_report.tcl \
	        > $(OWN_OUT)/stall/$$corner.log 2>&1 || { tail -5 $(OWN_OUT)/stall/$$corner.log; exit 1; }; \
	    grep '^STALL' $(OWN_OUT)/stall/$$corner.log || { echo "stall report: no figures at $$corner"; exit 1; }; \
	done

clean:
	rm -rf build/gannet_cfr build/bench build/bench-lanes2 build/bench-probes build/cases-check build/signoff*

# Layout picture of the placed design, committed in runs/
runs/placed.png: $(FLOW_BUILD)/6_detail_place.odb scripts/layout_image.tcl
	LAYOUT_DEF=$(FLOW_BUILD)/6_detail_place.def LAYOUT_PNG=$@ LAYOUT_UM_PER_PIXEL=0.45 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_image.tcl > build/layout_image.log 2>&1

# Own checks on a gate-level netlist: scan shift through every chain, and no unknown control output after reset
LAYOUT_DEF ?= $(FLOW_BUILD)/6_detail_place.def

scan-shift: $(LAYOUT_DEF)
	$(PYTHON) scripts/scan_shift.py --def $(LAYOUT_DEF) --sim "$(SIM_RUN)" --out $(OWN_OUT)/scan_shift

xcheck: $(LAYOUT_DEF)
	$(PYTHON) scripts/xcheck.py --def $(LAYOUT_DEF) --sim "$(SIM_RUN)" --out $(OWN_OUT)/xcheck

xcheck-rtl:
	$(PYTHON) scripts/xcheck.py --rtl --sim "$(SIM_RUN)" --out build/xcheck-rtl

# Small copies of the final layout pictures, committed in runs/: cells and macros with the keep-out outlined,
# the whole layout, and congestion
runs/layout.png: $(FLOW_FINAL)/$(FLOW_DESIGN).png
	convert $(FLOW_FINAL)/$(FLOW_DESIGN)_placement.png -resize 400x -colors 48 -strip $@

runs/layout_full.png: $(FLOW_FINAL)/$(FLOW_DESIGN).png
	convert $< -resize 400x -colors 48 -strip $@

runs/congestion.png: $(FLOW_FINAL)/$(FLOW_DESIGN).png
	convert $(FLOW_FINAL)/$(FLOW_DESIGN)_congestion.png -resize 400x -colors 48 -strip $@
