# Release 1.1: LAST_SYMBOL, a functional ECO on release 1.0's routed layout

ECO_NAME := last_symbol
ECO_BUILD := build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(addprefix eco/$(ECO_NAME)/,rtl.patch model.patch bench.patch)

.PHONY: eco-src

eco-src: $(ECO_SRC)/design.json

# Apply the patches to a copy of release 1.0's sources, then point the copy's design.json at them
$(ECO_SRC)/design.json: $(wildcard $(ECO_PATCHES)) design.json $(RTL) $(wildcard tb/*.sv tb/*/*.sv model/*.py) eco/prefix_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    if [ -f $$patch ]; then echo "eco-src: applying $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; fi; \
	done
	$(PYTHON) eco/prefix_design.py $(ECO_SRC)/design.json $(ECO_SRC)

# Layout of release 1.1: release 1.0's final layout with the patch
ECO_START := $(FLOW_FINAL)/$(FLOW_DESIGN)
# The final stage writes the files of ECO_START. Rules name the stage itself, because a rule for those files would
# rebuild them over a fault that a check plants in them.
ECO_START_STAGE := $(FLOW_BUILD)/12_final.odb
ECO_SYNTH := $(ECO_BUILD)/synth/$(FLOW_DESIGN).v
ECO_PATCH := $(ECO_BUILD)/patch/patch.tcl
ECO_ENV := BUILD_DIR=$(abspath $(ECO_BUILD))
ECO_FINAL := $(ECO_BUILD)/final
ECO_HANDOFF := $(ECO_BUILD)/handoff

$(eval $(call shift_models,$(ECO_BUILD),eco-handoff-shift))

.PHONY: eco-synth eco-patch eco-place eco-route eco-final eco-handoff eco

eco-synth: $(ECO_SYNTH)
eco-patch: $(ECO_PATCH)
eco-place: $(ECO_BUILD)/1_eco_place.odb
eco-route: $(ECO_BUILD)/11_eco.odb
eco-final eco: $(ECO_FINAL)/$(FLOW_DESIGN).gds $(ECO_FINAL)/$(FLOW_DESIGN).png $(ECO_BUILD)/patch/frozen.toml
eco-handoff: $(ECO_HANDOFF)/$(FLOW_DESIGN).lef

# Synthesize the patched RTL with the release's script and constraints
$(ECO_SYNTH): $(ECO_SRC)/design.json $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "Synthesis of the patched RTL into $@"
	rtl="$$($(PYTHON) -c "import json, os; files = json.load(open('$(ECO_SRC)/design.json'))['files']; \
	    print(' '.join(os.path.abspath(f) for f in sorted(files, key=lambda f: not f.endswith('_pkg.sv'))))")"; \
	SYNTH_RTL="$$rtl" SYNTH_TOP=$(FLOW_DESIGN) SYNTH_SDC=$(abspath $(FLOW_SDC)) \
	SYNTH_OUT=$(abspath $(@D)) SYNTH_THREADS=$(FLOW_THREADS) $(FLOW_SYNTH) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# Copy the changed cones into the release's netlist until it equals the new one
$(ECO_PATCH): $(ECO_SYNTH) $(ECO_START_STAGE) eco/converge.py eco/eco_patch.py eco/netlist.py eco/simulate.py \
    eco/drop_port.py $(ECO_COMPARE_SCRIPT)
	@mkdir -p $(@D)
	$(PYTHON) eco/converge.py --old $(ECO_START).v --new $(ECO_SYNTH) --compare "$(ECO_COMPARE)" --out $(@D) \
	    > $(@D)/converge.log 2>&1 || { tail -30 $(@D)/converge.log; exit 1; }
	@grep "eco-patch: [0-9]* gates" $(@D)/converge.log | tail -1

# Start from a copy of the release's final database
$(ECO_BUILD)/0_start.odb: $(ECO_START_STAGE)
	@mkdir -p $(@D)
	cp $(ECO_START).odb $@
	cp $(ECO_START).def $(ECO_BUILD)/0_start.def

$(ECO_BUILD)/1_eco_place.odb: $(ECO_BUILD)/0_start.odb $(ECO_PATCH) eco/eco_place.tcl $(FLOW_COMMON) $(FLOW_SDC)
	@mkdir -p $(ECO_BUILD)/logs
	@echo "ECO stage 1_eco_place"
	$(ECO_ENV) ECO_PATCH=$(abspath $(ECO_PATCH)) $(FLOW_PNR) eco/eco_place.tcl > $(ECO_BUILD)/logs/1_eco_place.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/1_eco_place.log; exit 1; }

$(ECO_BUILD)/11_eco.odb: $(ECO_BUILD)/1_eco_place.odb eco/eco_route.tcl $(FLOW_COMMON) $(FLOW_SDC)
	@echo "ECO stage 11_eco"
	$(ECO_ENV) $(FLOW_PNR) eco/eco_route.tcl > $(ECO_BUILD)/logs/11_eco.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/11_eco.log; exit 1; }

# Final database, parasitics, GDS, pictures and views, by the release's own scripts
$(ECO_BUILD)/12_final.odb: $(ECO_BUILD)/11_eco.odb flow/final.tcl $(FLOW_COMMON) $(FLOW_SDC)
	@echo "ECO stage 12_final"
	$(ECO_ENV) $(FLOW_PNR) flow/final.tcl > $(ECO_BUILD)/logs/12_final.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/12_final.log; exit 1; }

$(ECO_FINAL)/$(FLOW_DESIGN).gds: $(ECO_BUILD)/12_final.odb flow/stream_gds.py
	$(FLOW_KLAYOUT) -rd def_file=$(abspath $(ECO_FINAL)/$(FLOW_DESIGN).def) -rd gds_file=$(abspath $@) \
	    -r flow/stream_gds.py > $(ECO_BUILD)/logs/12_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/12_gds.log; exit 1; }

$(ECO_FINAL)/$(FLOW_DESIGN).png: $(ECO_BUILD)/12_final.odb flow/pictures.tcl flow/settings.tcl
	$(ECO_ENV) $(FLOW_VIEW) flow/pictures.tcl > $(ECO_BUILD)/logs/12_pictures.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/12_pictures.log; exit 1; }

$(ECO_HANDOFF)/$(FLOW_DESIGN).lef: $(ECO_BUILD)/12_final.odb flow/handoff.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
    $(FLOW_VIEW_HOOK)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	for mode in func shift; do \
	    $(ECO_ENV) VIEW_MODE=$$mode $(FLOW_VIEW) flow/handoff.tcl > $(ECO_BUILD)/logs/13_handoff_$$mode.log 2>&1 \
	        || { tail -20 $(ECO_BUILD)/logs/13_handoff_$$mode.log; exit 1; }; \
	done
	for corner in $(FLOW_VIEW_CORNERS); do \
	    $(ECO_ENV) VIEW_CORNER=$$corner VIEW_HOOK=$(abspath $(FLOW_VIEW_HOOK)) $(FLOW_PNR) flow/handoff.tcl \
	        > $(ECO_BUILD)/logs/13_handoff_$$corner.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/13_handoff_$$corner.log; exit 1; }; \
	done

# Frozen table of the sign-off, from the patch
$(ECO_BUILD)/patch/frozen.toml: $(ECO_PATCH) eco/frozen_table.py
	$(PYTHON) eco/frozen_table.py $(ECO_BUILD)/patch/patch.json $@

# Sign-off of release 1.1: the source checks on the patched copy, and the project's own checks on its layout
ECO_CONFIG := signoff/gannet_cfr_last_symbol.toml

.PHONY: eco-function own-checks-eco

# The ingress reset bench on the patched sources, which releases 1.1 to 1.3 share
.PHONY: eco-bench-reset
eco-bench-reset: $(ECO_SRC)/design.json
	$(PYTHON) scripts/run_bench.py --sim "$(SIM_RUN)" --design $(ECO_SRC)/design.json --out $(ECO_BUILD)/bench-reset \
	    --extra-bench $(ECO_CONFIG)

eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-eco-function

own-checks-eco: eco-final
	$(PYTHON) flow/check_floorplan.py $(ECO_FINAL)/$(FLOW_DESIGN).def --chains
	$(MAKE) scan-shift xcheck LAYOUT_DEF=$(ECO_FINAL)/$(FLOW_DESIGN).def OWN_OUT=$(ECO_BUILD)/own
	$(MAKE) stall-report STALL_FINAL=$(ECO_FINAL) OWN_OUT=$(ECO_BUILD)/own
	$(MAKE) check-models-eco
	$(MAKE) eco-mutants
	$(MAKE) eco-bench-reset

# Mutants of the lines that the RTL patch adds, each run through the patched bench until its first failing run.
# Every mutant builds in a simulator cache of its own, which is removed with its copy. Two mutants side by side, of
# two simulator threads each, keep the campaign to the release run's four threads a release.
ECO_MUTANTS := $(ECO_BUILD)/mutants
ECO_MUTANTS_PARALLEL ?= 2

.PHONY: eco-mutants

eco-mutants: SIM_CACHE = {cache}
eco-mutants: $(ECO_SRC)/design.json eco/mutate_patch.py eco/mutate_patch_accepted.toml
	$(PYTHON) eco/mutate_patch.py --patch eco/$(ECO_NAME)/rtl.patch --src $(ECO_SRC) --sim "$(SIM_RUN)" \
	    --out $(ECO_MUTANTS) --parallel $(ECO_MUTANTS_PARALLEL)

# Small picture of release 1.1's cells and macros, committed in runs/
runs/layout_1_1.png: $(ECO_FINAL)/$(FLOW_DESIGN).png
	convert $(ECO_FINAL)/$(FLOW_DESIGN)_placement.png -resize 400x -colors 48 -strip $@
