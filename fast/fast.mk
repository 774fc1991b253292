# Release 2.0: the speed grade at 1474.56 MHz, a new layout by release 1.0's flow with the grade's settings

FAST_BUILD := build/fast
FAST_SRC := $(FAST_BUILD)/src
FAST_PATCHES := $(wildcard fast/rtl.patch)
FAST_PERIOD_NS := 0.678168
FAST_SDC := constraints/gannet_cfr_fast_func.sdc
FAST_SHIFT_SDC := constraints/gannet_cfr_shift_1_2.sdc
FAST_SETTINGS := fast/settings.tcl fast/corridor.tcl fast/landings.tcl
FAST_ENV := BUILD_DIR=$(abspath $(FAST_BUILD)) FLOW_GRADE=$(abspath fast/settings.tcl) MONITOR_CORRIDOR="$(MA_CORRIDOR)"
FAST_SYNTH := $(FAST_BUILD)/synth/$(FLOW_DESIGN).v
FAST_FINAL := $(FAST_BUILD)/final
FAST_HANDOFF := $(FAST_BUILD)/handoff
FAST_CONFIG := signoff/gannet_cfr_fast.toml

.PHONY: fast-src fast-synth fast-floorplan fast-place fast-cts fast-global-route fast-route fast-final fast-handoff \
    fast-handoff-shift

fast-src: $(FAST_SRC)/design.json
fast-synth: $(FAST_SYNTH)
fast-floorplan: $(FAST_BUILD)/2_power.odb
fast-place: $(FAST_BUILD)/6_detail_place.odb
fast-cts: $(FAST_BUILD)/7_cts.odb
fast-global-route: $(FAST_BUILD)/8_global_route.odb
fast-route: $(FAST_BUILD)/11_eco.odb
fast-final: $(FAST_FINAL)/$(FLOW_DESIGN).gds $(FAST_FINAL)/$(FLOW_DESIGN).png
fast-handoff: $(FAST_HANDOFF)/$(FLOW_DESIGN).lef

# Apply the grade's patch after release 1.1's to a copy of the sources, and set the grade's clock
$(FAST_SRC)/design.json: $(ECO_SRC)/design.json $(FAST_PATCHES) fast/design.py
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do \
	    echo "grade-src: applying $$patch"; patch -s -p1 -d $(FAST_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) fast/design.py $(FAST_SRC)/design.json --period-ns $(FAST_PERIOD_NS) --sdc $(FAST_SDC) \
	    --move $(ECO_SRC) $(FAST_SRC)

# Synthesize the grade's sources at the grade's clock
$(FAST_SYNTH): $(FAST_SRC)/design.json $(FAST_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "Synthesis of the grade's RTL into $@"
	rtl="$$($(PYTHON) -c "import json, os; files = json.load(open('$(FAST_SRC)/design.json'))['files']; \
	    print(' '.join(os.path.abspath(f) for f in sorted(files, key=lambda f: not f.endswith('_pkg.sv'))))")"; \
	SYNTH_RTL="$$rtl" SYNTH_TOP=$(FLOW_DESIGN) SYNTH_SDC=$(abspath $(FAST_SDC)) \
	SYNTH_OUT=$(abspath $(@D)) SYNTH_THREADS=$(FLOW_THREADS) $(FLOW_SYNTH) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# Run one of release 1.0's layout stages with the grade's settings
define fast_stage
$(FAST_BUILD)/$(1).odb: $(2) flow/$(3).tcl $(FLOW_COMMON) $(FAST_SETTINGS) $(FAST_SDC) $(FAST_SHIFT_SDC)
	@mkdir -p $(FAST_BUILD)/logs
	@echo "Grade stage $(1)"
	$(FAST_ENV) $(FLOW_PNR) flow/$(3).tcl > $(FAST_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -20 $(FAST_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call fast_stage,1_floorplan,$(FAST_SYNTH),floorplan))
$(eval $(call fast_stage,2_power,$(FAST_BUILD)/1_floorplan.odb,power))
$(eval $(call fast_stage,3_scan_swap,$(FAST_BUILD)/2_power.odb,scan_swap))
$(eval $(call fast_stage,4_global_place,$(FAST_BUILD)/3_scan_swap.odb,global_place))
$(eval $(call fast_stage,5_scan_stitch,$(FAST_BUILD)/4_global_place.odb,scan_stitch))
$(eval $(call fast_stage,6_detail_place,$(FAST_BUILD)/5_scan_stitch.odb,detail_place))
$(eval $(call fast_stage,7_cts,$(FAST_BUILD)/6_detail_place.odb,clock_tree))
$(eval $(call fast_stage,8_global_route,$(FAST_BUILD)/7_cts.odb,global_route))
$(eval $(call fast_stage,9_detail_route,$(FAST_BUILD)/8_global_route.odb,detail_route))
$(eval $(call fast_stage,10_fill,$(FAST_BUILD)/9_detail_route.odb,fill))
$(eval $(call fast_stage,11_eco,$(FAST_BUILD)/10_fill.odb,eco))
$(eval $(call fast_stage,12_final,$(FAST_BUILD)/11_eco.odb,final))

# Timing of a placed or clocked stage: worst endpoints by unit, the stall's enable at the clock gates, cells
FAST_REPORT_STAGE ?= 7_cts
FAST_REPORT_DIR ?= $(FAST_BUILD)/reports/timing_$(FAST_REPORT_STAGE)
.PHONY: fast-timing
fast-timing: $(FAST_BUILD)/$(FAST_REPORT_STAGE).odb fast/timing_report.tcl fast/endpoints.py
	@mkdir -p $(FAST_REPORT_DIR)
	$(FAST_ENV) REPORT_STAGE=$(FAST_REPORT_STAGE) REPORT_DIR=$(abspath $(FAST_REPORT_DIR)) $(FLOW_PNR) fast/timing_report.tcl \
	    > $(FAST_REPORT_DIR)/timing.log 2>&1 || { tail -20 $(FAST_REPORT_DIR)/timing.log; exit 1; }
	@cat $(FAST_REPORT_DIR)/summary.txt
	$(PYTHON) fast/endpoints.py $(FAST_REPORT_DIR)/setup_SS.tsv --title "Worst setup endpoints at SS by unit" \
	    | tee $(FAST_REPORT_DIR)/setup_SS_units.txt
	$(PYTHON) fast/endpoints.py $(FAST_REPORT_DIR)/hold_FF.tsv --title "Worst hold endpoints at FF by unit" \
	    > $(FAST_REPORT_DIR)/hold_FF_units.txt
	@cat $(FAST_REPORT_DIR)/stall_gates.tsv

# Stream the GDS and draw the layout as release 1.0 does
$(FAST_FINAL)/$(FLOW_DESIGN).gds: $(FAST_BUILD)/12_final.odb flow/stream_gds.py
	@echo "Stream $@"
	$(FLOW_KLAYOUT) -rd def_file=$(abspath $(FAST_FINAL)/$(FLOW_DESIGN).def) -rd gds_file=$(abspath $@) \
	    -r flow/stream_gds.py > $(FAST_BUILD)/logs/12_gds.log 2>&1 || { tail -20 $(FAST_BUILD)/logs/12_gds.log; exit 1; }

$(FAST_FINAL)/$(FLOW_DESIGN).png: $(FAST_BUILD)/12_final.odb flow/pictures.tcl $(FLOW_COMMON) $(FAST_SETTINGS)
	@echo "Draw $@"
	$(FAST_ENV) $(FLOW_VIEW) flow/pictures.tcl > $(FAST_BUILD)/logs/12_pictures.log 2>&1 \
	    || { tail -20 $(FAST_BUILD)/logs/12_pictures.log; exit 1; }

# Hand-off views by release 1.0's script, then the abstract opened over the corridor and the landings as release
# 1.3's is, so that it can equal release 1.3's
$(FAST_HANDOFF)/$(FLOW_DESIGN).lef: $(FAST_BUILD)/12_final.odb flow/handoff.tcl $(FLOW_COMMON) $(FAST_SETTINGS) $(FAST_SDC) \
    $(FAST_SHIFT_SDC) $(FLOW_VIEW_HOOK) recovery/abstract.py monitor/abstract.py
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "Hand-off views in $(@D)"
	for mode in func shift; do \
	    $(FAST_ENV) VIEW_MODE=$$mode $(FLOW_VIEW) flow/handoff.tcl > $(FAST_BUILD)/logs/13_handoff_$$mode.log 2>&1 \
	        || { tail -20 $(FAST_BUILD)/logs/13_handoff_$$mode.log; exit 1; }; \
	done
	for corner in $(FLOW_VIEW_CORNERS); do \
	    $(FAST_ENV) VIEW_CORNER=$$corner VIEW_HOOK=$(abspath $(FLOW_VIEW_HOOK)) $(FLOW_PNR) flow/handoff.tcl \
	        > $(FAST_BUILD)/logs/13_handoff_$$corner.log 2>&1 || { tail -20 $(FAST_BUILD)/logs/13_handoff_$$corner.log; exit 1; }; \
	done
	$(PYTHON) recovery/abstract.py $@
	$(PYTHON) monitor/abstract.py --lef $@ --corridor $(MA_CORRIDOR)

# Shift-mode timing models, one corner a session
$(foreach corner,$(FLOW_VIEW_CORNERS),$(FAST_HANDOFF)/shift/$(FLOW_DESIGN)_$(corner).lib) &: $(FAST_BUILD)/12_final.odb \
    $(FAST_HANDOFF)/$(FLOW_DESIGN).lef flow/handoff.tcl $(FLOW_COMMON) $(FAST_SETTINGS) $(FLOW_VIEW_HOOK)
	@rm -rf $(FAST_HANDOFF)/shift
	@mkdir -p $(FAST_HANDOFF)/shift
	for corner in $(FLOW_VIEW_CORNERS); do \
	    $(FAST_ENV) VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_HOOK=$(abspath $(FLOW_VIEW_HOOK)) $(FLOW_PNR) flow/handoff.tcl \
	        > $(FAST_BUILD)/logs/13_handoff_shift_$$corner.log 2>&1 \
	        || { tail -20 $(FAST_BUILD)/logs/13_handoff_shift_$$corner.log; exit 1; }; \
	done

fast-handoff-shift: $(foreach corner,$(FLOW_VIEW_CORNERS),$(FAST_HANDOFF)/shift/$(FLOW_DESIGN)_$(corner).lib)

# Equivalence with the grade's RTL, of the synthesized netlist and of the placed one
.PHONY: fast-equiv fast-equiv-synth fast-early fast-check-floorplan own-checks-fast fast-check-access fast-landing-drop \
    check-models-fast views-2.0 fast-function
FAST_RTL_LIST = $$($(PYTHON) -c "import json; files = json.load(open('$(FAST_SRC)/design.json'))['files']; \
    print(' '.join(sorted(files, key=lambda f: not f.endswith('_pkg.sv'))))")

fast-equiv-synth: $(FAST_SYNTH)
	$(MAKE) equiv EQUIV_NET=$(FAST_SYNTH) EQUIV_STAGES=$(FAST_BUILD)/synth/stages EQUIV_DIR=$(FAST_BUILD)/equiv_synth \
	    FLOW_RTL="$(FAST_RTL_LIST)"

fast-equiv: $(FAST_BUILD)/6_detail_place.odb
	$(MAKE) equiv EQUIV_LAYOUT=$(FAST_BUILD)/6_detail_place EQUIV_PLACED_NET=$(FAST_BUILD)/netlist/6_detail_place.v \
	    EQUIV_STAGES=$(FAST_BUILD)/synth/stages EQUIV_DIR=$(FAST_BUILD)/equiv FLOW_RTL="$(FAST_RTL_LIST)"

# Sign-off checks that need only the grade's sources, and those of the placed layout
fast-function: $(FAST_SRC)/design.json
	$(SIGNOFF) run $(FAST_CONFIG) --only lock,design,bench --out build/signoff-fast-function

fast-early: $(FAST_BUILD)/6_detail_place.odb
	$(SIGNOFF) run $(FAST_CONFIG) --early $(FAST_BUILD)/6_detail_place.def --out build/signoff-fast-early

# Floorplan, pins, SLVT share and scan chains balanced for each clock; starting utilization against 53%
fast-check-floorplan: $(FAST_BUILD)/6_detail_place.odb
	$(PYTHON) flow/check_floorplan.py $(FAST_BUILD)/6_detail_place.def --chains --balance
	@grep -h "^Cells .* utilisation" $(FAST_BUILD)/logs/1_floorplan.log | sed 's/$$/ (the specification asks for 53%)/'

# Corridor, landings and the abstract, and the drop at the landings, as for release 1.3
fast-check-access:
	$(MAKE) ma-check-access MA_ACCESS_LEF=$(FAST_HANDOFF)/$(FLOW_DESIGN).lef MA_ACCESS_DEF=$(FAST_FINAL)/$(FLOW_DESIGN).def

FAST_IR_DIR ?= build/signoff/gannet_cfr_fast/ir
fast-landing-drop:
	$(PYTHON) monitor/landing_drop.py --def $(FAST_FINAL)/$(FLOW_DESIGN).def --lef $(MA_TECH_LEF) --ir-dir $(FAST_IR_DIR) \
	    --draw along

# Timing models of both modes against the routed block, at the grade's limits
check-models-fast: $(FAST_HANDOFF)/$(FLOW_DESIGN).lef fast-handoff-shift
	$(PYTHON) scripts/check_models.py --handoff $(FAST_HANDOFF) --layout $(FAST_BUILD) \
	    --limits signoff/gannet_cfr_fast.limits.toml --threads $(OWN_THREADS) --out $(FAST_BUILD)/own/check_models

# Sign-off of release 2.0: the project's own checks on its layout
own-checks-fast: fast-final fast-handoff fast-handoff-shift
	$(PYTHON) flow/check_floorplan.py $(FAST_FINAL)/$(FLOW_DESIGN).def --chains --balance
	@grep -h "^Cells .* utilisation" $(FAST_BUILD)/logs/1_floorplan.log | sed 's/$$/ (the specification asks for 53%)/'
	$(MAKE) scan-shift xcheck LAYOUT_DEF=$(FAST_FINAL)/$(FLOW_DESIGN).def OWN_OUT=$(FAST_BUILD)/own
	$(MAKE) stall-report STALL_FINAL=$(FAST_FINAL) STALL_CONSTRAINTS=$(FAST_SDC) OWN_OUT=$(FAST_BUILD)/own
	$(MAKE) check-models-fast
	$(MAKE) fast-check-access
	$(MAKE) fast-landing-drop
	$(MAKE) fast-check-view-sums
	$(MAKE) fast-bench-reset

# Copy the hand-off views that the sign-off compares with the build, and record the SHA-256 of the gate netlist and
# parasitics, which are rebuilt and not committed. The kit has one set of extraction rules, so the three corners'
# parasitics are the same file.
FAST_VIEWS ?= views/2.0
FAST_RELEASE ?= 2.0
FAST_VIEW_SUMS = $(FAST_VIEWS)/$(FLOW_DESIGN).sha256
FAST_SUMMED := $(FLOW_DESIGN).v $(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_DESIGN)_$(corner).spef)
.PHONY: fast-views fast-check-view-sums
fast-views: fast-handoff fast-handoff-shift
	cmp $(FAST_HANDOFF)/$(FLOW_DESIGN)_SS.spef $(FAST_HANDOFF)/$(FLOW_DESIGN)_FF.spef
	cmp $(FAST_HANDOFF)/$(FLOW_DESIGN)_SS.spef $(FAST_HANDOFF)/$(FLOW_DESIGN)_TT.spef
	rm -rf $(FAST_VIEWS)
	mkdir -p $(FAST_VIEWS)/shift
	cp $(FAST_HANDOFF)/$(FLOW_DESIGN).lef $(FAST_HANDOFF)/$(FLOW_DESIGN)_*.lib \
	    $(FAST_HANDOFF)/$(FLOW_DESIGN)_func.sdc $(FAST_HANDOFF)/$(FLOW_DESIGN)_shift.sdc $(FAST_VIEWS)/
	cp $(FAST_HANDOFF)/shift/$(FLOW_DESIGN)_*.lib $(FAST_VIEWS)/shift/
	$(PYTHON) scripts/view_sums.py --dir $(FAST_HANDOFF) --write $(FAST_VIEW_SUMS) --generator "make views-$(FAST_RELEASE)" \
	    --about "release $(FAST_RELEASE)'s gate netlist and parasitics" $(FAST_SUMMED)

views-2.0: fast-views

# The rebuilt gate netlist and parasitics against their committed sums. It builds nothing, so that it judges the
# files as they stand.
fast-check-view-sums:
	$(PYTHON) scripts/view_sums.py --dir $(FAST_HANDOFF) --check $(FAST_VIEW_SUMS)

# Earlier releases' RTL faults that still apply, moved onto the grade's sources, and a check that the committed
# copies equal what the generator gives. The credit fault is left out, because the grade's egress holds one word
# more: fast/faults/egress_credit_over.patch gives two credits too many instead.
FAST_INHERITED := $(sort $(filter-out tests/faults/egress_credit_over.patch,$(wildcard tests/faults/*.patch eco/last_symbol/faults/*.patch)))
.PHONY: fast-faults fast-faults-check
fast-faults: $(FAST_SRC)/design.json fast/inherit_faults.py
	rm -rf fast/faults/inherited
	$(PYTHON) fast/inherit_faults.py $(FAST_INHERITED) --src $(FAST_SRC) --out fast/faults/inherited

fast-faults-check: $(FAST_SRC)/design.json fast/inherit_faults.py
	rm -rf $(FAST_BUILD)/faults-check
	$(PYTHON) fast/inherit_faults.py $(FAST_INHERITED) --src $(FAST_SRC) --out $(FAST_BUILD)/faults-check
	diff -r -q $(FAST_BUILD)/faults-check fast/faults/inherited
	@echo "fast-faults: fast/faults/inherited matches its generator"

# Setup at SS and hold at FF of the routed layout on the flow's own timer, which times a gate's inputs jointly
FAST_SLACK := $(FAST_BUILD)/flow_slack
.PHONY: fast-flow-slack
fast-flow-slack: $(FAST_BUILD)/12_final.odb recovery/endpoint_slack.tcl recovery/kit.tcl $(FAST_SDC)
	@mkdir -p $(FAST_SLACK)
	for check in SS_max FF_min; do \
	    set -- $$(echo $$check | tr _ ' '); \
	    $(FAST_ENV) SLACK_HOOK= SLACK_CORNER=$$1 SLACK_CHECK=$$2 SLACK_ODB=$(abspath $(FAST_BUILD))/12_final.odb \
	        SLACK_SDC=$(abspath $(FAST_SDC)) SLACK_SPEF=$(abspath $(FAST_FINAL))/$(FLOW_DESIGN)_$$1.spef \
	        SLACK_OUT=$(abspath $(FAST_SLACK))/func_$$check.tsv $(FLOW_PNR) recovery/endpoint_slack.tcl \
	        > $(FAST_SLACK)/func_$$check.log 2>&1 || { tail -5 $(FAST_SLACK)/func_$$check.log; exit 1; }; \
	    grep "^Worst" $(FAST_SLACK)/func_$$check.log; \
	done

# Picture of release 2.0's cells and macros with the keep-out, the corridor and the landings, committed in runs/
$(FAST_FINAL)/$(FLOW_DESIGN)_monitor.png: $(FAST_BUILD)/12_final.odb monitor/picture.tcl $(FLOW_COMMON) $(FAST_SETTINGS)
	$(FAST_ENV) $(FLOW_VIEW) monitor/picture.tcl > $(FAST_BUILD)/logs/12_monitor_picture.log 2>&1 \
	    || { tail -20 $(FAST_BUILD)/logs/12_monitor_picture.log; exit 1; }

runs/layout_2_0.png: $(FAST_FINAL)/$(FLOW_DESIGN)_monitor.png
	convert $< -resize 400x -colors 48 -strip $@
