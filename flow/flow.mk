# Gannet-CFR layout flow, included from the top Makefile

include tools/tools.mk

FLOW_DESIGN := gannet_cfr
FLOW_BUILD := build/$(FLOW_DESIGN)
FLOW_RTL ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
FLOW_COMMON := flow/settings.tcl flow/common.tcl
FLOW_SDC := constraints/gannet_cfr_func.sdc
FLOW_ENV := BUILD_DIR=$(abspath $(FLOW_BUILD))

.PHONY: synth floorplan power scan_swap global_place scan_stitch detail_place place floorplan_check

synth: $(FLOW_BUILD)/synth/$(FLOW_DESIGN).v
floorplan: $(FLOW_BUILD)/1_floorplan.odb
power: $(FLOW_BUILD)/2_power.odb
scan_swap: $(FLOW_BUILD)/3_scan_swap.odb
global_place: $(FLOW_BUILD)/4_global_place.odb
scan_stitch: $(FLOW_BUILD)/5_scan_stitch.odb
detail_place place: $(FLOW_BUILD)/6_detail_place.odb

$(FLOW_BUILD)/synth/$(FLOW_DESIGN).v: $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "Synthesis into $@"
	SYNTH_RTL="$(abspath $(FLOW_RTL))" SYNTH_TOP=$(FLOW_DESIGN) SYNTH_SDC=$(abspath $(FLOW_SDC)) \
	SYNTH_OUT=$(abspath $(@D)) SYNTH_THREADS=$(FLOW_THREADS) $(FLOW_SYNTH) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# Run one layout stage on the checkpoint before it
define flow_stage
$(FLOW_BUILD)/$(1).odb: $(2) flow/$(3).tcl $(FLOW_COMMON) $(FLOW_SDC)
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "Stage $(1)"
	$(FLOW_ENV) $(FLOW_PNR) flow/$(3).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call flow_stage,1_floorplan,$(FLOW_BUILD)/synth/$(FLOW_DESIGN).v,floorplan))
$(eval $(call flow_stage,2_power,$(FLOW_BUILD)/1_floorplan.odb,power))
$(eval $(call flow_stage,3_scan_swap,$(FLOW_BUILD)/2_power.odb,scan_swap))
$(eval $(call flow_stage,4_global_place,$(FLOW_BUILD)/3_scan_swap.odb,global_place))
$(eval $(call flow_stage,5_scan_stitch,$(FLOW_BUILD)/4_global_place.odb,scan_stitch))
$(eval $(call flow_stage,6_detail_place,$(FLOW_BUILD)/5_scan_stitch.odb,detail_place))

floorplan_check: $(FLOW_BUILD)/6_detail_place.odb
	python3 flow/check_floorplan.py $(FLOW_BUILD)/6_detail_place.def --chains
