# Release 2.1: the speed grade with a smaller netlist, built by the grade's rules with its own build folder,
# sources, synthesis settings and layout settings

AREA_BUILD ?= build/fast_area
AREA_PATCHES ?= fast/rtl.patch $(wildcard area/rtl.patch)
AREA_SETTINGS := fast/settings.tcl fast/corridor.tcl fast/landings.tcl area/settings.tcl
AREA_CONFIG := signoff/gannet_cfr_fast_area.toml
AREA_ENV = BUILD_DIR=$(abspath $(AREA_BUILD)) FLOW_GRADE=$(abspath area/settings.tcl) MONITOR_CORRIDOR='$(MA_CORRIDOR)'
AREA_MAKE = $(MAKE) $(if $(AREA_KEEP_SRC),-o $(AREA_BUILD)/src/design.json) FAST_BUILD=$(AREA_BUILD) FAST_PATCHES="$(AREA_PATCHES)" FAST_SETTINGS="$(AREA_SETTINGS)" \
    FAST_ENV="$(AREA_ENV)" FLOW_SYNTH="$(FLOW_SYNTH_AREA)" FAST_CONFIG=$(AREA_CONFIG) FAST_VIEWS=views/2.1 FAST_RELEASE=2.1 \
    FAST_IR_DIR=build/signoff/gannet_cfr_fast_area/ir

# The release's synthesis script is a prerequisite of its netlist too
$(AREA_BUILD)/synth/$(FLOW_DESIGN).v: tools/synth_area.tcl

# Sources, synthesis, layout stages, views and the grade's checks, each run as the grade's target in its own folder
AREA_STEPS := src synth floorplan place cts global-route route final handoff handoff-shift timing flow-slack \
    bench bench-reset bench-48 bench-dense bench-lanes2 bench-probes bench-reach cases-check reach-cases-check \
    check-floorplan check-access check-view-sums landing-drop equiv-stitched equiv-synth equiv
.PHONY: $(addprefix area-,$(AREA_STEPS)) own-checks-area check-models-area
$(addprefix area-,$(AREA_STEPS)):
	$(AREA_MAKE) fast-$(patsubst area-%,%,$@)

check-models-area:
	$(AREA_MAKE) check-models-fast

own-checks-area:
	$(AREA_MAKE) own-checks-fast

# Sign-off checks that need only the release's sources, and those of its placed layout
.PHONY: area-function area-early
area-function: area-src
	$(SIGNOFF) run $(AREA_CONFIG) --only lock,design,bench --out build/signoff-area-function

area-early: area-place
	$(SIGNOFF) run $(AREA_CONFIG) --early $(AREA_BUILD)/6_detail_place.def --out build/signoff-area-early

# The grade's RTL faults and those that it inherited, moved onto the release's sources, and a check that the
# committed copies equal what the generator gives. The late window fault is left out, because the release's scan
# pushes through an output register: area/own_faults holds it, written for that scan.
AREA_FAULTS := $(sort $(filter-out fast/faults/inherited/late_window_dropped.patch, \
    $(wildcard fast/faults/*.patch fast/faults/inherited/*.patch)))
.PHONY: area-faults area-faults-check
area-faults: area-src area/move_faults.py
	rm -rf area/faults
	$(PYTHON) area/move_faults.py $(AREA_FAULTS) --src $(AREA_BUILD)/src --out area/faults

area-faults-check: area-src area/move_faults.py
	rm -rf $(AREA_BUILD)/faults-check
	$(PYTHON) area/move_faults.py $(AREA_FAULTS) --src $(AREA_BUILD)/src --out $(AREA_BUILD)/faults-check
	diff -r -q $(AREA_BUILD)/faults-check area/faults
	@echo "area-faults: area/faults matches its generator"

# Copy the hand-off views that the sign-off compares with the build, and record the sums of the rest
.PHONY: views-2.1
views-2.1:
	$(AREA_MAKE) fast-views

# Cell area by unit and class and registers by group, of the synthesized netlist and of the routed one
.PHONY: area-report
area-report: area-final
	$(PYTHON) area/unit_area.py $(AREA_BUILD)/synth/$(FLOW_DESIGN).v --out $(AREA_BUILD)/area/synth
	$(PYTHON) area/unit_area.py $(AREA_BUILD)/final/$(FLOW_DESIGN).v --out $(AREA_BUILD)/area/final

# Starting utilization against the specification's 53%, and the routed figure against release 2.0's less the
# points that the starting figure fell
AREA_GOAL_START := 53.0
AREA_BEFORE := 56.7 61.7
.PHONY: area-check-utilization
area-check-utilization: area-final
	$(PYTHON) area/check_utilization.py --floorplan-log $(AREA_BUILD)/logs/1_floorplan.log \
	    --routed-def $(AREA_BUILD)/final/$(FLOW_DESIGN).def --goal $(AREA_GOAL_START) --before $(AREA_BEFORE)

# Cell area, register slack and power of a layout folder by unit, class and register group. Power needs the
# folder's sign-off power table.
AREA_TABLE_DIR ?= build/area_base
AREA_TABLE_LAYOUT ?= $(FAST_BUILD)
AREA_TABLE_POWER ?= build/signoff-fast-power/power/instances.tsv
AREA_TABLE_SETTINGS ?= fast/settings.tcl
AREA_MACRO_MW := fakeram_256x128=3.6 fakeram_32x46=0.6
.PHONY: area-tables
area-tables:
	@mkdir -p $(AREA_TABLE_DIR)
	$(PYTHON) area/unit_area.py $(AREA_TABLE_LAYOUT)/synth/$(FLOW_DESIGN).v --out $(AREA_TABLE_DIR)/synth
	$(PYTHON) area/unit_area.py $(AREA_TABLE_LAYOUT)/final/$(FLOW_DESIGN).v --out $(AREA_TABLE_DIR)/final
	BUILD_DIR=$(abspath $(AREA_TABLE_LAYOUT)) FLOW_GRADE=$(abspath $(AREA_TABLE_SETTINGS)) \
	    SLACK_ODB=$(abspath $(AREA_TABLE_LAYOUT))/12_final.odb SLACK_SDC=$(abspath $(FAST_SDC)) SLACK_CORNER=SS \
	    SLACK_CHECK=max SLACK_SPEF=$(abspath $(AREA_TABLE_LAYOUT))/final/$(FLOW_DESIGN)_SS.spef SLACK_PROPAGATED=1 \
	    SLACK_OUT=$(abspath $(AREA_TABLE_DIR))/register_slack_SS.tsv $(FLOW_PNR) area/register_slack.tcl \
	    > $(AREA_TABLE_DIR)/register_slack_SS.log 2>&1 || { tail -5 $(AREA_TABLE_DIR)/register_slack_SS.log; exit 1; }
	$(PYTHON) area/group_slack.py $(AREA_TABLE_DIR)/register_slack_SS.tsv --period-ps 678.168 \
	    --out $(AREA_TABLE_DIR)/group_slack_SS.tsv > /dev/null
	$(PYTHON) area/power_units.py $(AREA_TABLE_LAYOUT)/final/$(FLOW_DESIGN).v $(AREA_TABLE_POWER) \
	    --macro-mw $(AREA_MACRO_MW) --out $(AREA_TABLE_DIR)/power_units.tsv

# Release 2.0's tables, from its own build and a power run of its sign-off
.PHONY: area-baseline
area-baseline: fast-final
	$(SIGNOFF) run $(FAST_CONFIG) --only power --out build/signoff-fast-power
	$(MAKE) area-tables

# The release's apply lane and scan against the grade's, cycle by cycle on random stimulus: the lane on any
# sequence, the scan on scans as the sequencer runs them
AREA_COMPARE := $(AREA_BUILD)/compare
.PHONY: area-compare
area-compare: area-src fast-src
	rm -rf $(AREA_COMPARE)
	mkdir -p $(AREA_COMPARE)
	sed 's/^module cfr_apply_lane/module grade_apply_lane/' $(FAST_SRC)/rtl/cfr_apply_lane.sv \
	    > $(AREA_COMPARE)/grade_apply_lane.sv
	sed 's/^module cfr_scan/module grade_scan/' $(FAST_SRC)/rtl/cfr_scan.sv > $(AREA_COMPARE)/grade_scan.sv
	$(SIM_RUN) area/tb/lane_compare.sv $(AREA_COMPARE)/grade_apply_lane.sv $(AREA_BUILD)/src/rtl/cfr_apply_lane.sv \
	    --top lane_compare --seed 1 > $(AREA_COMPARE)/lane.log 2>&1 || { tail -15 $(AREA_COMPARE)/lane.log; exit 1; }
	@tail -1 $(AREA_COMPARE)/lane.log
	$(SIM_RUN) area/tb/scan_compare.sv $(AREA_COMPARE)/grade_scan.sv $(AREA_BUILD)/src/rtl/cfr_scan.sv \
	    --top scan_compare --seed 1 > $(AREA_COMPARE)/scan.log 2>&1 || { tail -15 $(AREA_COMPARE)/scan.log; exit 1; }
	@tail -1 $(AREA_COMPARE)/scan.log

# Starts and thresholds at random cycles inside a scan must trip the scan's protocol assertions
.PHONY: area-compare-anytime
area-compare-anytime: area-compare
	$(SIM_RUN) area/tb/scan_compare.sv $(AREA_COMPARE)/grade_scan.sv $(AREA_BUILD)/src/rtl/cfr_scan.sv \
	    --top scan_compare --seed 1 +anytime > $(AREA_COMPARE)/anytime.log 2>&1; \
	status=$$?; grep -c "iteration start with a scan in flight" $(AREA_COMPARE)/anytime.log \
	    | sed 's/^/scan-compare +anytime: start assertion fired /'; \
	grep -q "iteration start with a scan in flight" $(AREA_COMPARE)/anytime.log && [ $$status -ne 0 ] \
	    || { echo "scan-compare +anytime: the protocol assertions did not fire"; exit 1; }

# Picture of release 2.1's cells and macros with the keep-out, the corridor and the landings, committed in runs/
.PHONY: area-picture
area-picture:
	$(AREA_MAKE) $(AREA_BUILD)/final/$(FLOW_DESIGN)_monitor.png

runs/layout_2_1.png: area-picture
	convert $(AREA_BUILD)/final/$(FLOW_DESIGN)_monitor.png -resize 400x -colors 48 -strip $@

# Mutants of the lines that area/rtl.patch adds, run through the bench as the grade's are, then every survivor
# through the lane and scan comparisons; survivors that neither catches are accepted with a reason
AREA_MUTANTS := $(AREA_BUILD)/mutants
AREA_MUTANTS_ACCEPTED := area/mutants_area_accepted.toml
.PHONY: area-mutants area-mutants-compare
area-mutants: SIM_CACHE = {cache}
area-mutants: SIM_THREADS = 1
area-mutants: area-src area/mutate_grade.py $(AREA_MUTANTS_ACCEPTED) $(FAST_MUTANT_RUNS)
	taskset -c $(FAST_MUTANTS_CPUS) $(PYTHON) area/mutate_grade.py --patch area/rtl.patch --src $(AREA_BUILD)/src \
	    --sim "$(SIM_RUN)" --period-ns $(FAST_PERIOD_NS) --runs $(FAST_MUTANT_RUNS) --accepted $(AREA_MUTANTS_ACCEPTED) \
	    --figure-limits $(FAST_SYMBOL_LIMIT),$(FAST_LATENCY_SAMPLES),$(FAST_LATENCY_CYCLES) \
	    --elaboration "APPLY_LATENCY must be odd" --out $(AREA_MUTANTS) --parallel $(FAST_MUTANTS_PARALLEL)
	$(MAKE) area-mutants-compare

# The survivors that the accepted table gives as caught by the comparisons must still be caught
area-mutants-compare: SIM_CACHE = {cache}
area-mutants-compare: SIM_THREADS = 1
area-mutants-compare: fast-src area/compare_survivors.py
	$(PYTHON) area/compare_survivors.py --mutants $(AREA_MUTANTS) --src $(AREA_BUILD)/src --grade $(FAST_SRC) \
	    --sim "$(SIM_RUN)" --out $(AREA_BUILD)/mutants_compare --parallel $(FAST_MUTANTS_PARALLEL) \
	    --accepted $(AREA_MUTANTS_ACCEPTED)
