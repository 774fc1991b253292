# Release 1.3: monitor corridor and supply landings on release 1.2's routed layout, metal only

MA_BUILD := build/monitor_access
MA_START := $(LP_FINAL)/$(FLOW_DESIGN).def
# The stage that writes MA_START, which the rules name, as for release 1.1's start
MA_START_STAGE := $(LP_BUILD)/12_final.odb
MA_TECH_LEF := /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef
MA_ENV := BUILD_DIR=$(abspath $(MA_BUILD))
MA_FINAL := $(MA_BUILD)/final
MA_HANDOFF := $(MA_BUILD)/handoff
MA_CONFIG := signoff/gannet_cfr_monitor_access.toml
MA_SURVEY := $(MA_BUILD)/survey

# Corridor x range and top in um, the survey's choice (r21): 42 M5 pitches between the strap pairs at 115.2 and
# 120.5 um, up to the keep-out's top edge
MA_CORRIDOR := 117.804 119.820 73.8

.PHONY: ma-survey ma-reroute ma-stage ma-final ma-handoff ma-handoff-shift ma-check-access ma-landing-drop ma-ndr-spacing \
    own-checks-ma views-1.3

ma-survey: $(MA_SURVEY)/survey.rst
ma-reroute: $(MA_BUILD)/spliced.def
ma-stage: $(MA_BUILD)/11_eco.odb
ma-final: $(MA_FINAL)/$(FLOW_DESIGN).gds $(MA_FINAL)/$(FLOW_DESIGN).png
ma-handoff: $(MA_HANDOFF)/$(FLOW_DESIGN).lef
ma-handoff-shift: $(foreach corner,$(FLOW_VIEW_CORNERS),$(MA_HANDOFF)/shift/$(FLOW_DESIGN)_$(corner).lib)

# Survey: the nets with a shape in every corridor position, and their worst slack in both modes
$(MA_SURVEY)/positions.json: $(MA_START_STAGE) monitor/corridor.py
	@mkdir -p $(@D)
	$(PYTHON) monitor/corridor.py positions --def $(MA_START) --lef $(MA_TECH_LEF) --out $@
	$(PYTHON) -c "import json; print('\n'.join(sorted({n for p in json.load(open('$@')) for n in p['nets']})))" \
	    > $(MA_SURVEY)/nets.txt

define net_slack
$(MA_SURVEY)/$(1)_$(2)_$(3).tsv: $(MA_SURVEY)/positions.json $(LP_BUILD)/12_final.odb monitor/net_slack.tcl \
    recovery/kit.tcl $(4) $(FLOW_VIEW_HOOK)
	SLACK_HOOK=$(abspath $(FLOW_VIEW_HOOK)) SLACK_CORNER=$(2) SLACK_CHECK=$(3) SLACK_ODB=$(abspath $(LP_BUILD))/12_final.odb \
	    SLACK_SDC=$(abspath $(4)) SLACK_SPEF=$(abspath $(LP_FINAL))/$(FLOW_DESIGN)_$(2).spef SLACK_OUT=$(abspath $$@) \
	    SLACK_NETS=$(abspath $(MA_SURVEY))/nets.txt BUILD_DIR=$(abspath $(LP_BUILD)) $(FLOW_PNR) monitor/net_slack.tcl \
	    > $$(@:.tsv=.log) 2>&1 || { tail -5 $$(@:.tsv=.log); exit 1; }
endef
MA_SLACK_CHECKS := func_SS_max func_FF_min shift_SS_max shift_FF_min
$(foreach check,$(MA_SLACK_CHECKS),$(eval $(call net_slack,$(call lp_words,1,$(check)),$(call lp_words,2,$(check)),$(call lp_words,3,$(check)),$(if $(findstring shift,$(check)),$(LP_SHIFT_SDC),$(FLOW_SDC)))))

$(MA_SURVEY)/survey.rst: $(MA_SURVEY)/positions.json $(foreach check,$(MA_SLACK_CHECKS),$(MA_SURVEY)/$(check).tsv) \
    monitor/survey.py
	$(PYTHON) monitor/survey.py --positions $< --slack-dir $(MA_SURVEY) --expect $(word 1,$(MA_CORRIDOR)) \
	    --table $(MA_SURVEY)/survey.tsv --out $@

# Stage: rip the corridor out of the nets that cross it, reconnect them with every other net held, splice them into
# the layout, then block the corridor and add the supply landings
$(MA_BUILD)/nets.txt: $(MA_START_STAGE) monitor/corridor.py
	@mkdir -p $(@D)
	$(PYTHON) monitor/corridor.py nets --def $(MA_START) --lef $(MA_TECH_LEF) \
	    --corridor $(wordlist 1,2,$(MA_CORRIDOR)) --out $@

$(MA_BUILD)/ripped.def: $(MA_BUILD)/nets.txt $(MA_START_STAGE) monitor/rip.py monitor/corridor.py
	$(PYTHON) monitor/rip.py --def $(MA_START) --lef $(MA_TECH_LEF) --nets $< --corridor $(MA_CORRIDOR) --out $@

$(MA_BUILD)/rerouted.def: $(MA_BUILD)/ripped.def $(MA_BUILD)/nets.txt monitor/reroute.tcl recovery/kit.tcl $(FLOW_COMMON)
	@mkdir -p $(MA_BUILD)/logs $(MA_BUILD)/reports
	@echo "Monitor stage 1_reroute"
	$(MA_ENV) MONITOR_DEF=$(abspath $<) MONITOR_NETS=$(abspath $(MA_BUILD)/nets.txt) MONITOR_CORRIDOR="$(MA_CORRIDOR)" \
	    MONITOR_OUT=$(abspath $@) $(FLOW_PNR) monitor/reroute.tcl > $(MA_BUILD)/logs/1_reroute.log 2>&1 \
	    || { tail -20 $(MA_BUILD)/logs/1_reroute.log; exit 1; }
	@grep "^Held\|^Rerouted\|GRT-0018\|DRT-0199" $(MA_BUILD)/logs/1_reroute.log | tail -4

$(MA_BUILD)/spliced.def: $(MA_BUILD)/rerouted.def $(MA_BUILD)/nets.txt $(MA_START_STAGE) monitor/splice.py
	$(PYTHON) monitor/splice.py --layout $(MA_START) --routed $< --nets $(MA_BUILD)/nets.txt --lef $(MA_TECH_LEF) \
	    --out $@

$(MA_BUILD)/11_eco.odb: $(MA_BUILD)/spliced.def monitor/landings.tcl recovery/kit.tcl $(FLOW_COMMON)
	@echo "Monitor stage 11_eco"
	$(MA_ENV) MONITOR_DEF=$(abspath $<) MONITOR_CORRIDOR="$(MA_CORRIDOR)" $(FLOW_PNR) monitor/landings.tcl \
	    > $(MA_BUILD)/logs/11_eco.log 2>&1 || { tail -20 $(MA_BUILD)/logs/11_eco.log; exit 1; }
	@grep "^Landing\|^Made" $(MA_BUILD)/logs/11_eco.log

# Final database, parasitics and pictures by the release's own scripts, with the RVT views added
$(MA_BUILD)/12_final.odb: $(MA_BUILD)/11_eco.odb $(LP_RUN) recovery/kit.tcl flow/final.tcl $(FLOW_COMMON) $(FLOW_SDC)
	@echo "Monitor stage 12_final"
	$(MA_ENV) RELEASE_SCRIPT=flow/final.tcl $(FLOW_PNR) $(LP_RUN) > $(MA_BUILD)/logs/12_final.log 2>&1 \
	    || { tail -20 $(MA_BUILD)/logs/12_final.log; exit 1; }

$(MA_FINAL)/$(FLOW_DESIGN).gds: $(MA_BUILD)/12_final.odb recovery/stream_gds.py
	$(FLOW_KLAYOUT) -rd def_file=$(abspath $(MA_FINAL)/$(FLOW_DESIGN).def) -rd gds_file=$(abspath $@) \
	    -r recovery/stream_gds.py > $(MA_BUILD)/logs/12_gds.log 2>&1 || { tail -20 $(MA_BUILD)/logs/12_gds.log; exit 1; }

$(MA_FINAL)/$(FLOW_DESIGN).png: $(MA_BUILD)/12_final.odb $(LP_RUN) flow/pictures.tcl flow/settings.tcl
	$(MA_ENV) RELEASE_SCRIPT=flow/pictures.tcl $(FLOW_VIEW) $(LP_RUN) > $(MA_BUILD)/logs/12_pictures.log 2>&1 \
	    || { tail -20 $(MA_BUILD)/logs/12_pictures.log; exit 1; }

# Hand-off views as in release 1.2, then the abstract opened over the corridor and the landings
$(MA_HANDOFF)/$(FLOW_DESIGN).lef: $(MA_BUILD)/12_final.odb $(LP_RUN) recovery/kit.tcl recovery/abstract.py \
    monitor/abstract.py flow/handoff.tcl $(FLOW_COMMON) $(FLOW_SDC) $(LP_SHIFT_SDC) $(FLOW_VIEW_HOOK)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	for mode in func shift; do \
	    $(MA_ENV) RELEASE_SCRIPT=flow/handoff.tcl VIEW_MODE=$$mode $(FLOW_VIEW) $(LP_RUN) \
	        > $(MA_BUILD)/logs/13_handoff_$$mode.log 2>&1 || { tail -20 $(MA_BUILD)/logs/13_handoff_$$mode.log; exit 1; }; \
	done
	for corner in $(FLOW_VIEW_CORNERS); do \
	    $(MA_ENV) RELEASE_SCRIPT=flow/handoff.tcl VIEW_CORNER=$$corner VIEW_HOOK=$(abspath $(FLOW_VIEW_HOOK)) \
	        $(FLOW_PNR) $(LP_RUN) > $(MA_BUILD)/logs/13_handoff_$$corner.log 2>&1 \
	        || { tail -20 $(MA_BUILD)/logs/13_handoff_$$corner.log; exit 1; }; \
	done
	$(PYTHON) recovery/abstract.py $@
	$(PYTHON) monitor/abstract.py --lef $@ --corridor $(MA_CORRIDOR)

$(foreach corner,$(FLOW_VIEW_CORNERS),$(MA_HANDOFF)/shift/$(FLOW_DESIGN)_$(corner).lib) &: $(MA_BUILD)/12_final.odb \
    $(MA_HANDOFF)/$(FLOW_DESIGN).lef $(LP_RUN) recovery/kit.tcl flow/handoff.tcl $(FLOW_COMMON) $(FLOW_VIEW_HOOK)
	@rm -rf $(MA_HANDOFF)/shift
	@mkdir -p $(MA_HANDOFF)/shift
	for corner in $(FLOW_VIEW_CORNERS); do \
	    $(MA_ENV) RELEASE_SCRIPT=flow/handoff.tcl VIEW_MODE=shift VIEW_CORNER=$$corner \
	        VIEW_HOOK=$(abspath $(FLOW_VIEW_HOOK)) $(FLOW_PNR) $(LP_RUN) > $(MA_BUILD)/logs/13_handoff_shift_$$corner.log 2>&1 \
	        || { tail -20 $(MA_BUILD)/logs/13_handoff_shift_$$corner.log; exit 1; }; \
	done

# Own checks of the corridor, the landings and the abstract, and of the drop at the landings
MA_ACCESS_LEF ?= $(MA_HANDOFF)/$(FLOW_DESIGN).lef
MA_ACCESS_DEF ?= $(MA_FINAL)/$(FLOW_DESIGN).def
ma-check-access:
	$(PYTHON) monitor/check_access.py --lef $(MA_ACCESS_LEF) --def $(MA_ACCESS_DEF) --reference views/1.2/$(FLOW_DESIGN).lef \
	    --tech-lef $(MA_TECH_LEF) --corridor $(MA_CORRIDOR)

# Rerouted nets against the clock nets' double spacing, which the sign-off holds to the LEF's
ma-ndr-spacing:
	$(PYTHON) monitor/ndr_spacing.py --def $(MA_ACCESS_DEF) --lef $(MA_TECH_LEF) --nets $(MA_BUILD)/nets.txt

MA_IR_DIR ?= build/signoff/gannet_cfr_monitor_access/ir
ma-landing-drop:
	$(PYTHON) monitor/landing_drop.py --def $(MA_FINAL)/$(FLOW_DESIGN).def --lef $(MA_TECH_LEF) --ir-dir $(MA_IR_DIR) \
	    --draw along

# Sign-off of release 1.3: the project's own checks on its layout
own-checks-ma: ma-final ma-handoff
	$(PYTHON) flow/check_floorplan.py $(MA_FINAL)/$(FLOW_DESIGN).def --chains
	$(MAKE) scan-shift xcheck LAYOUT_DEF=$(MA_FINAL)/$(FLOW_DESIGN).def OWN_OUT=$(MA_BUILD)/own
	$(MAKE) stall-report STALL_FINAL=$(MA_FINAL) OWN_OUT=$(MA_BUILD)/own
	$(MAKE) check-models-ma
	$(MAKE) ma-check-access
	$(MAKE) ma-ndr-spacing
	$(MAKE) ma-landing-drop

# Copy the hand-off views that the sign-off compares with each build
views-1.3: ma-handoff ma-handoff-shift
	mkdir -p views/1.3/shift
	cp $(MA_HANDOFF)/$(FLOW_DESIGN).lef $(MA_HANDOFF)/$(FLOW_DESIGN)_*.lib views/1.3/
	cp $(MA_HANDOFF)/shift/$(FLOW_DESIGN)_*.lib views/1.3/shift/


# Slack of the corridor's nets after the stage, against the survey's, on the flow's timer
MA_AFTER := $(MA_BUILD)/slack
define net_slack_after
$(MA_AFTER)/$(1)_$(2)_$(3).tsv: $(MA_BUILD)/12_final.odb $(MA_BUILD)/nets.txt monitor/net_slack.tcl recovery/kit.tcl $(4) \
    $(FLOW_VIEW_HOOK)
	@mkdir -p $(MA_AFTER)
	SLACK_HOOK=$(abspath $(FLOW_VIEW_HOOK)) SLACK_CORNER=$(2) SLACK_CHECK=$(3) SLACK_ODB=$(abspath $(MA_BUILD))/12_final.odb \
	    SLACK_SDC=$(abspath $(4)) SLACK_SPEF=$(abspath $(MA_FINAL))/$(FLOW_DESIGN)_$(2).spef SLACK_OUT=$(abspath $$@) \
	    SLACK_NETS=$(abspath $(MA_BUILD))/nets.txt BUILD_DIR=$(abspath $(MA_BUILD)) $(FLOW_PNR) monitor/net_slack.tcl \
	    > $$(@:.tsv=.log) 2>&1 || { tail -5 $$(@:.tsv=.log); exit 1; }
endef
$(foreach check,$(MA_SLACK_CHECKS),$(eval $(call net_slack_after,$(call lp_words,1,$(check)),$(call lp_words,2,$(check)),$(call lp_words,3,$(check)),$(if $(findstring shift,$(check)),$(LP_SHIFT_SDC),$(FLOW_SDC)))))

.PHONY: ma-slack
ma-slack: $(foreach check,$(MA_SLACK_CHECKS),$(MA_SURVEY)/$(check).tsv $(MA_AFTER)/$(check).tsv)
	$(PYTHON) monitor/slack_change.py --before $(MA_SURVEY) --after $(MA_AFTER) --nets $(MA_BUILD)/nets.txt

# Picture of release 1.3's cells and macros with the keep-out, the corridor and the landings, committed in runs/
$(MA_FINAL)/$(FLOW_DESIGN)_monitor.png: $(MA_BUILD)/12_final.odb monitor/picture.tcl flow/settings.tcl
	$(MA_ENV) MONITOR_CORRIDOR="$(MA_CORRIDOR)" $(FLOW_VIEW) monitor/picture.tcl > $(MA_BUILD)/logs/12_monitor_picture.log 2>&1 \
	    || { tail -20 $(MA_BUILD)/logs/12_monitor_picture.log; exit 1; }

runs/layout_1_3.png: $(MA_FINAL)/$(FLOW_DESIGN)_monitor.png
	convert $< -resize 400x -colors 48 -strip $@
