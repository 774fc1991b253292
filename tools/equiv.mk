# Equivalence check of the synthesized netlist

EQUIV_NET ?= $(FLOW_BUILD)/synth/$(FLOW_DESIGN).v
EQUIV_STAGES ?= $(dir $(EQUIV_NET))stages
EQUIV_DIR ?= $(FLOW_BUILD)/equiv
EQUIV_THREADS ?= 8
EQUIV_BUDGET ?= 540

EQUIV_LIB_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
    $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram_32x46.lib

EQUIV_SPACE := $() $()
EQUIV_COMMA := ,
EQUIV_LIB_LIST := $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(patsubst %,'%',$(EQUIV_LIBS)))

.PHONY: equiv

# Run the checker in the real folder behind build/, with its inputs one level below, because it
# refuses paths through links and inputs in its own folder
equiv: $(EQUIV_NET) tools/equiv_job.yaml
	@echo "equiv: checking $(EQUIV_NET) against the RTL"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@real=$$(realpath $(EQUIV_DIR)); \
	echo "equiv: writing the reference"; \
	gatesyn ref --top $(FLOW_DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) -o $$real/in/ref.v \
	    --findings $$real/in/findings.txt $(abspath $(FLOW_RTL)) > $$real/ref.log 2>&1 \
	    || { cat $$real/ref.log; exit 1; }; \
	cp $(EQUIV_NET) $$real/in/net.v; \
	cp -r $(EQUIV_STAGES) $$real/in/stages; \
	sed -e "s|@TOP@|$(FLOW_DESIGN)|" -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/equiv_job.yaml > $$real/job.yaml; \
	echo "equiv: running the check in $$real"; \
	cd $$real && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h "Verdict\|diagnosis" eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "equiv: FAILED, exit $$status (see $$real/report.json)"; exit 1; fi; \
	echo "equiv: netlist equivalent to the RTL"
