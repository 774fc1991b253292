# Gannet-CFR layout flow, included from the top Makefile

include tools/tools.mk

FLOW_DESIGN := gannet_cfr
FLOW_BUILD := build/$(FLOW_DESIGN)
FLOW_RTL ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
FLOW_COMMON := flow/settings.tcl flow/common.tcl
FLOW_SDC := constraints/gannet_cfr_func.sdc
FLOW_SHIFT_SDC := constraints/gannet_cfr_shift.sdc
FLOW_FINAL := $(FLOW_BUILD)/final
FLOW_HANDOFF := $(FLOW_BUILD)/handoff
FLOW_VIEW_CORNERS := SS FF TT
FLOW_ENV := BUILD_DIR=$(abspath $(FLOW_BUILD))

.PHONY: synth floorplan power scan_swap global_place scan_stitch detail_place place floorplan_check \
    cts global_route detail_route fill eco final handoff

synth: $(FLOW_BUILD)/synth/$(FLOW_DESIGN).v
floorplan: $(FLOW_BUILD)/1_floorplan.odb
power: $(FLOW_BUILD)/2_power.odb
scan_swap: $(FLOW_BUILD)/3_scan_swap.odb
global_place: $(FLOW_BUILD)/4_global_place.odb
scan_stitch: $(FLOW_BUILD)/5_scan_stitch.odb
detail_place place: $(FLOW_BUILD)/6_detail_place.odb
cts: $(FLOW_BUILD)/7_cts.odb
global_route: $(FLOW_BUILD)/8_global_route.odb
detail_route: $(FLOW_BUILD)/9_detail_route.odb
fill: $(FLOW_BUILD)/10_fill.odb
eco: $(FLOW_BUILD)/11_eco.odb
final: $(FLOW_FINAL)/$(FLOW_DESIGN).gds $(FLOW_FINAL)/$(FLOW_DESIGN).png
handoff: $(FLOW_HANDOFF)/$(FLOW_DESIGN).lef

$(FLOW_BUILD)/synth/$(FLOW_DESIGN).v: $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "Synthesis into $@"
	SYNTH_RTL="$(abspath $(FLOW_RTL))" SYNTH_TOP=$(FLOW_DESIGN) SYNTH_SDC=$(abspath $(FLOW_SDC)) \
	SYNTH_OUT=$(abspath $(@D)) SYNTH_THREADS=$(FLOW_THREADS) $(FLOW_SYNTH) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# Run one layout stage on the checkpoint before it
define flow_stage
$(FLOW_BUILD)/$(1).odb: $(2) flow/$(3).tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC)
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
$(eval $(call flow_stage,7_cts,$(FLOW_BUILD)/6_detail_place.odb,clock_tree))
$(eval $(call flow_stage,8_global_route,$(FLOW_BUILD)/7_cts.odb,global_route))
$(eval $(call flow_stage,9_detail_route,$(FLOW_BUILD)/8_global_route.odb,detail_route))
$(eval $(call flow_stage,10_fill,$(FLOW_BUILD)/9_detail_route.odb,fill))
$(eval $(call flow_stage,11_eco,$(FLOW_BUILD)/10_fill.odb,eco))
$(eval $(call flow_stage,12_final,$(FLOW_BUILD)/11_eco.odb,final))

# Stream the GDS from the final DEF with the cells' own layouts
$(FLOW_FINAL)/$(FLOW_DESIGN).gds: $(FLOW_BUILD)/12_final.odb flow/stream_gds.py
	@echo "Stream $@"
	$(FLOW_KLAYOUT) -rd def_file=$(abspath $(FLOW_FINAL)/$(FLOW_DESIGN).def) -rd gds_file=$(abspath $@) \
	    -r flow/stream_gds.py > $(FLOW_BUILD)/logs/12_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/12_gds.log; exit 1; }

# Draw the layout and its congestion
$(FLOW_FINAL)/$(FLOW_DESIGN).png: $(FLOW_BUILD)/12_final.odb flow/pictures.tcl flow/settings.tcl
	@echo "Draw $@"
	$(FLOW_ENV) $(FLOW_VIEW) flow/pictures.tcl > $(FLOW_BUILD)/logs/12_pictures.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/12_pictures.log; exit 1; }

# Write the hand-off views, each mode's constraints and each corner's timing model in a session of its own.
# Resolve the constraints in the open timer, because the router's timer clocks registers behind a clock gate held
# open and gave the shift mode a reference pin that the open timer leaves unclocked.
$(FLOW_HANDOFF)/$(FLOW_DESIGN).lef: $(FLOW_BUILD)/12_final.odb flow/handoff.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
    $(FLOW_VIEW_HOOK)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "Hand-off views in $(@D)"
	for mode in func shift; do \
	    $(FLOW_ENV) VIEW_MODE=$$mode $(FLOW_VIEW) flow/handoff.tcl > $(FLOW_BUILD)/logs/13_handoff_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/logs/13_handoff_$$mode.log; exit 1; }; \
	done
	for corner in $(FLOW_VIEW_CORNERS); do \
	    $(FLOW_ENV) VIEW_CORNER=$$corner VIEW_HOOK=$(abspath $(FLOW_VIEW_HOOK)) $(FLOW_PNR) flow/handoff.tcl \
	        > $(FLOW_BUILD)/logs/13_handoff_$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/13_handoff_$$corner.log; exit 1; }; \
	done

# Write the shift-mode timing models of a layout folder into handoff/shift, one corner a session, from the
# folder's hand-off constraints. The folder holds 12_final.odb, final/ and handoff/. Call it once for each folder,
# with the name of a target that stands for its models.
define shift_models
.PHONY: $(2)
$(2): $(foreach corner,$(FLOW_VIEW_CORNERS),$(1)/handoff/shift/$(FLOW_DESIGN)_$(corner).lib)

$(foreach corner,$(FLOW_VIEW_CORNERS),$(1)/handoff/shift/$(FLOW_DESIGN)_$(corner).lib) &: $(1)/12_final.odb \
    $(1)/handoff/$(FLOW_DESIGN).lef flow/handoff.tcl $(FLOW_COMMON) $(FLOW_VIEW_HOOK)
	@rm -rf $(1)/handoff/shift
	@mkdir -p $(1)/handoff/shift $(1)/logs
	@echo "Shift-mode timing models in $(1)/handoff/shift"
	for corner in $(FLOW_VIEW_CORNERS); do \
	    BUILD_DIR=$(abspath $(1)) VIEW_MODE=shift VIEW_CORNER=$$$$corner VIEW_HOOK=$(abspath $(FLOW_VIEW_HOOK)) \
	        $(FLOW_PNR) flow/handoff.tcl > $(1)/logs/13_handoff_shift_$$$$corner.log 2>&1 \
	        || { tail -20 $(1)/logs/13_handoff_shift_$$$$corner.log; exit 1; }; \
	done
endef

$(eval $(call shift_models,$(FLOW_BUILD),handoff-shift))

floorplan_check: $(FLOW_BUILD)/6_detail_place.odb
	python3 flow/check_floorplan.py $(FLOW_BUILD)/6_detail_place.def --chains
