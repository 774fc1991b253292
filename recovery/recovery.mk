# Release 1.2: leakage recovery by Vt swaps on release 1.1's routed layout

LP_BUILD := build/low_power
LP_START := $(ECO_BUILD)/12_final.odb
LP_SHIFT_SDC := constraints/gannet_cfr_shift_1_2.sdc
LP_SCRIPTS := recovery/kit.tcl recovery/settings.tcl recovery/swap_vt.tcl $(FLOW_COMMON)
LP_ENV := BUILD_DIR=$(abspath $(LP_BUILD))
LP_RUN := recovery/run_with_rvt.tcl
LP_FINAL := $(LP_BUILD)/final
LP_HANDOFF := $(LP_BUILD)/handoff
LP_CONFIG := signoff/gannet_cfr_low_power.toml

.PHONY: lp-swap lp-recover lp-final lp-handoff lp-handoff-shift lp-baseline lp-slack lp-report own-checks-lp

lp-swap: $(LP_BUILD)/1_swap_func.odb
lp-recover: $(LP_BUILD)/11_eco.odb
lp-final: $(LP_FINAL)/$(FLOW_DESIGN).gds $(LP_FINAL)/$(FLOW_DESIGN).png
lp-handoff: $(LP_HANDOFF)/$(FLOW_DESIGN).lef
lp-handoff-shift: $(foreach corner,$(FLOW_VIEW_CORNERS),$(LP_HANDOFF)/shift/$(FLOW_DESIGN)_$(corner).lib)

# Step cells towards RVT by slack in the functional mode, on release 1.1's parasitics
$(LP_BUILD)/1_swap_func.odb: $(LP_START) $(LP_SCRIPTS) $(FLOW_SDC) $(FLOW_VIEW_HOOK)
	@mkdir -p $(LP_BUILD)/logs
	@echo "Recovery stage 1_swap_func"
	rm -f $(LP_BUILD)/swaps.tsv
	$(LP_ENV) RECOVERY_MODE=func RECOVERY_IN=$(abspath $(LP_START)) RECOVERY_OUT=$(abspath $@) \
	    RECOVERY_SDC=$(abspath $(FLOW_SDC)) RECOVERY_SPEF_DIR=$(abspath $(ECO_FINAL)) \
	    RECOVERY_HOOK=$(abspath $(FLOW_VIEW_HOOK)) $(FLOW_PNR) recovery/swap_vt.tcl \
	    > $(LP_BUILD)/logs/1_swap_func.log 2>&1 || { tail -20 $(LP_BUILD)/logs/1_swap_func.log; exit 1; }
	@grep "^Swapped\|^End of" $(LP_BUILD)/logs/1_swap_func.log

# Take back the swaps that the shift mode's hold check refuses
$(LP_BUILD)/11_eco.odb: $(LP_BUILD)/1_swap_func.odb $(LP_SCRIPTS) $(LP_SHIFT_SDC)
	@echo "Recovery stage 11_eco"
	$(LP_ENV) RECOVERY_MODE=shift RECOVERY_IN=$(abspath $<) RECOVERY_OUT=$(abspath $@) \
	    RECOVERY_SDC=$(abspath $(LP_SHIFT_SDC)) RECOVERY_SPEF_DIR=$(abspath $(ECO_FINAL)) \
	    RECOVERY_HOOK=$(abspath $(FLOW_VIEW_HOOK)) $(FLOW_PNR) recovery/swap_vt.tcl \
	    > $(LP_BUILD)/logs/11_eco.log 2>&1 || { tail -20 $(LP_BUILD)/logs/11_eco.log; exit 1; }
	@grep "^Checked\|^End of" $(LP_BUILD)/logs/11_eco.log

# Final database, parasitics and pictures by the release's own scripts, with the RVT views added
$(LP_BUILD)/12_final.odb: $(LP_BUILD)/11_eco.odb $(LP_RUN) recovery/kit.tcl flow/final.tcl $(FLOW_COMMON) $(FLOW_SDC)
	@echo "Recovery stage 12_final"
	$(LP_ENV) RELEASE_SCRIPT=flow/final.tcl $(FLOW_PNR) $(LP_RUN) > $(LP_BUILD)/logs/12_final.log 2>&1 \
	    || { tail -20 $(LP_BUILD)/logs/12_final.log; exit 1; }

$(LP_FINAL)/$(FLOW_DESIGN).gds: $(LP_BUILD)/12_final.odb recovery/stream_gds.py
	$(FLOW_KLAYOUT) -rd def_file=$(abspath $(LP_FINAL)/$(FLOW_DESIGN).def) -rd gds_file=$(abspath $@) \
	    -r recovery/stream_gds.py > $(LP_BUILD)/logs/12_gds.log 2>&1 || { tail -20 $(LP_BUILD)/logs/12_gds.log; exit 1; }

$(LP_FINAL)/$(FLOW_DESIGN).png: $(LP_BUILD)/12_final.odb $(LP_RUN) flow/pictures.tcl flow/settings.tcl
	$(LP_ENV) RELEASE_SCRIPT=flow/pictures.tcl $(FLOW_VIEW) $(LP_RUN) > $(LP_BUILD)/logs/12_pictures.log 2>&1 \
	    || { tail -20 $(LP_BUILD)/logs/12_pictures.log; exit 1; }

# Hand-off views: each mode's constraints, then each corner's timing model, one session each. The abstract loses
# the RVT implant obstruction, so that it stays release 1.1's.
$(LP_HANDOFF)/$(FLOW_DESIGN).lef: $(LP_BUILD)/12_final.odb $(LP_RUN) recovery/kit.tcl recovery/abstract.py \
    flow/handoff.tcl $(FLOW_COMMON) $(FLOW_SDC) $(LP_SHIFT_SDC) $(FLOW_VIEW_HOOK)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	for mode in func shift; do \
	    $(LP_ENV) RELEASE_SCRIPT=flow/handoff.tcl VIEW_MODE=$$mode $(FLOW_VIEW) $(LP_RUN) \
	        > $(LP_BUILD)/logs/13_handoff_$$mode.log 2>&1 || { tail -20 $(LP_BUILD)/logs/13_handoff_$$mode.log; exit 1; }; \
	done
	for corner in $(FLOW_VIEW_CORNERS); do \
	    $(LP_ENV) RELEASE_SCRIPT=flow/handoff.tcl VIEW_CORNER=$$corner VIEW_HOOK=$(abspath $(FLOW_VIEW_HOOK)) \
	        $(FLOW_PNR) $(LP_RUN) > $(LP_BUILD)/logs/13_handoff_$$corner.log 2>&1 \
	        || { tail -20 $(LP_BUILD)/logs/13_handoff_$$corner.log; exit 1; }; \
	done
	$(PYTHON) recovery/abstract.py $@

$(foreach corner,$(FLOW_VIEW_CORNERS),$(LP_HANDOFF)/shift/$(FLOW_DESIGN)_$(corner).lib) &: $(LP_BUILD)/12_final.odb \
    $(LP_HANDOFF)/$(FLOW_DESIGN).lef $(LP_RUN) recovery/kit.tcl flow/handoff.tcl $(FLOW_COMMON) $(FLOW_VIEW_HOOK)
	@rm -rf $(LP_HANDOFF)/shift
	@mkdir -p $(LP_HANDOFF)/shift
	for corner in $(FLOW_VIEW_CORNERS); do \
	    $(LP_ENV) RELEASE_SCRIPT=flow/handoff.tcl VIEW_MODE=shift VIEW_CORNER=$$corner \
	        VIEW_HOOK=$(abspath $(FLOW_VIEW_HOOK)) $(FLOW_PNR) $(LP_RUN) > $(LP_BUILD)/logs/13_handoff_shift_$$corner.log 2>&1 \
	        || { tail -20 $(LP_BUILD)/logs/13_handoff_shift_$$corner.log; exit 1; }; \
	done

# Worst slack of every cell, per mode and check, from the flow's timer on a layout folder's final database
define cell_slack
$(3)/$(4)_$(5)_$(6).tsv: $(2) recovery/cell_slack.tcl recovery/kit.tcl $(7) $(FLOW_VIEW_HOOK)
	@mkdir -p $(3)
	SLACK_HOOK=$(abspath $(FLOW_VIEW_HOOK)) SLACK_CORNER=$(5) SLACK_CHECK=$(6) SLACK_ODB=$(abspath $(2)) SLACK_SDC=$(abspath $(7)) \
	    SLACK_SPEF=$(abspath $(1))/final/$(FLOW_DESIGN)_$(5).spef SLACK_OUT=$(abspath $$@) BUILD_DIR=$(abspath $(1)) \
	    $(FLOW_PNR) recovery/cell_slack.tcl > $(3)/$(4)_$(5)_$(6).log 2>&1 || { tail -5 $(3)/$(4)_$(5)_$(6).log; exit 1; }
endef

LP_BASE := $(LP_BUILD)/baseline
LP_AFTER := $(LP_BUILD)/slack
LP_CHECKS := func_SS_max func_FF_min shift_SS_max shift_FF_min
lp_words = $(word $(1),$(subst _, ,$(2)))
$(foreach check,$(LP_CHECKS),$(eval $(call cell_slack,$(ECO_BUILD),$(ECO_BUILD)/12_final.odb,$(LP_BASE),$(call lp_words,1,$(check)),$(call lp_words,2,$(check)),$(call lp_words,3,$(check)),$(if $(findstring shift,$(check)),$(FLOW_SHIFT_SDC),$(FLOW_SDC)))))
$(foreach check,$(LP_CHECKS),$(eval $(call cell_slack,$(LP_BUILD),$(LP_BUILD)/12_final.odb,$(LP_AFTER),$(call lp_words,1,$(check)),$(call lp_words,2,$(check)),$(call lp_words,3,$(check)),$(if $(findstring shift,$(check)),$(LP_SHIFT_SDC),$(FLOW_SDC)))))

lp-slack: $(foreach check,$(LP_CHECKS),$(LP_BASE)/$(check).tsv $(LP_AFTER)/$(check).tsv)

# Sign-off of release 1.2: the project's own checks on its layout
own-checks-lp: lp-final
	$(PYTHON) flow/check_floorplan.py $(LP_FINAL)/$(FLOW_DESIGN).def --chains
	$(MAKE) scan-shift xcheck LAYOUT_DEF=$(LP_FINAL)/$(FLOW_DESIGN).def OWN_OUT=$(LP_BUILD)/own
	$(MAKE) stall-report STALL_FINAL=$(LP_FINAL) OWN_OUT=$(LP_BUILD)/own
	$(MAKE) check-models-lp

# Power and slack of release 1.1 and 1.2 side by side, from their sign-off power runs and the flow's timer
LP_POWER_BEFORE ?= build/signoff/gannet_cfr_last_symbol
LP_POWER_AFTER ?= build/signoff/gannet_cfr_low_power

lp-report: lp-slack
	$(PYTHON) recovery/power_report.py --power $(LP_POWER_BEFORE)/power --figures $(LP_POWER_BEFORE)/report.json \
	    --slack-dir $(LP_BASE) --netlist $(ECO_FINAL)/$(FLOW_DESIGN).v --label "release 1.1" \
	    --after-power $(LP_POWER_AFTER)/power --after-figures $(LP_POWER_AFTER)/report.json \
	    --after-slack-dir $(LP_AFTER) --after-netlist $(LP_FINAL)/$(FLOW_DESIGN).v --after-label "release 1.2" \
	    --out $(LP_BUILD)/power_report.rst --json $(LP_BUILD)/power_report.json

# Copy the hand-off views that the sign-off compares with each build
views-1.2: lp-handoff lp-handoff-shift
	mkdir -p views/1.2/shift
	cp $(LP_HANDOFF)/$(FLOW_DESIGN).lef $(LP_HANDOFF)/$(FLOW_DESIGN)_*.lib views/1.2/
	cp $(LP_HANDOFF)/shift/$(FLOW_DESIGN)_*.lib views/1.2/shift/

# Guard bands: the flow's timer against the sign-off timer, endpoint by endpoint, on the routed layouts of releases
# 1.0 and 1.1 (and 1.2 once built), in each mode at SS for setup and at FF for hold
LP_TIMERS := $(LP_BUILD)/timers
LP_TIMER_CHECKS := func_SS_max func_FF_min shift_FF_min

define endpoint_slack
$(LP_TIMERS)/$(1)_$(2)_$(3)_$(4).tsv: $(5)/12_final.odb recovery/endpoint_slack.tcl recovery/kit.tcl $(6) $(FLOW_VIEW_HOOK)
	@mkdir -p $(LP_TIMERS)
	SLACK_HOOK=$(abspath $(FLOW_VIEW_HOOK)) SLACK_CORNER=$(3) SLACK_CHECK=$(4) SLACK_ODB=$(abspath $(5))/12_final.odb \
	    SLACK_SDC=$(abspath $(6)) SLACK_SPEF=$(abspath $(5))/final/$(FLOW_DESIGN)_$(3).spef SLACK_OUT=$(abspath $$@) \
	    BUILD_DIR=$(abspath $(5)) $(FLOW_PNR) recovery/endpoint_slack.tcl > $$(@:.tsv=.log) 2>&1 \
	    || { tail -5 $$(@:.tsv=.log); exit 1; }
endef

lp_release_dir = $(if $(filter 1_0,$(1)),$(FLOW_BUILD),$(if $(filter 1_1,$(1)),$(ECO_BUILD),$(LP_BUILD)))
lp_release_config = $(if $(filter 1_0,$(1)),$(CONFIG),$(if $(filter 1_1,$(1)),$(ECO_CONFIG),$(LP_CONFIG)))
lp_shift_sdc = $(if $(filter 1_2,$(1)),$(LP_SHIFT_SDC),$(FLOW_SHIFT_SDC))
$(foreach release,1_0 1_1 1_2,$(foreach check,$(LP_TIMER_CHECKS),$(eval $(call endpoint_slack,$(release),$(call lp_words,1,$(check)),$(call lp_words,2,$(check)),$(call lp_words,3,$(check)),$(call lp_release_dir,$(release)),$(if $(findstring shift,$(check)),$(call lp_shift_sdc,$(release)),$(FLOW_SDC))))))

.PHONY: lp-guard-%
lp-guard-%: $(foreach check,$(LP_TIMER_CHECKS),$(LP_TIMERS)/%_$(check).tsv)
	$(SIGNOFF) run $(call lp_release_config,$*) --only timing --out $(LP_TIMERS)/signoff_$* > $(LP_TIMERS)/signoff_$*.log
	for check in $(LP_TIMER_CHECKS); do \
	    set -- $$(echo $$check | tr _ ' '); \
	    $(PYTHON) recovery/timer_difference.py --signoff $(LP_TIMERS)/signoff_$*/timing/$$1/$$2/sta.tsv \
	        --flow $(LP_TIMERS)/$*_$$check.tsv --check $$3 --label "release $* $$1 $$2" || exit 1; \
	done

# Small picture of release 1.2's cells and macros, committed in runs/
runs/layout_1_2.png: $(LP_FINAL)/$(FLOW_DESIGN).png
	convert $(LP_FINAL)/$(FLOW_DESIGN)_placement.png -resize 400x -colors 48 -strip $@

# Vt flavour maps of releases 1.1 and 1.2 side by side (SLVT red, LVT yellow, RVT blue, SRAMs grey)
runs/vt_1_1_1_2.png: $(ECO_FINAL)/$(FLOW_DESIGN).def $(LP_FINAL)/$(FLOW_DESIGN).def recovery/vt_picture.py
	$(PYTHON) recovery/vt_picture.py $(ECO_FINAL)/$(FLOW_DESIGN).def $(LP_BUILD)/vt_1_1.png
	$(PYTHON) recovery/vt_picture.py $(LP_FINAL)/$(FLOW_DESIGN).def $(LP_BUILD)/vt_1_2.png
	convert $(LP_BUILD)/vt_1_1.png $(LP_BUILD)/vt_1_2.png -bordercolor white -border 4 +append -resize 640x \
	    -colors 16 -strip $@
