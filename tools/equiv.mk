# Equivalence check of the placed netlist

EQUIV_LAYOUT ?= $(FLOW_BUILD)/6_detail_place
EQUIV_PLACED_NET ?= $(FLOW_BUILD)/netlist/6_detail_place.v
EQUIV_NET ?= $(EQUIV_PLACED_NET)
EQUIV_STAGES ?= $(FLOW_BUILD)/synth/stages
EQUIV_DIR ?= $(FLOW_BUILD)/equiv
EQUIV_THREADS ?= 8
EQUIV_BUDGET ?= 180
EQUIV_SCAN_OUT := scan_out
EQUIV_TAP := TAPCELL_ASAP7_75t_L

EQUIV_LIB_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
    $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram_32x46.lib

EQUIV_SPACE := $() $()
EQUIV_COMMA := ,
EQUIV_LIB_LIST := $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(patsubst %,'%',$(EQUIV_LIBS)))

.PHONY: equiv

# Write the netlist of the placed layout
$(EQUIV_PLACED_NET): $(EQUIV_LAYOUT).odb scripts/def_to_verilog.tcl
	@mkdir -p $(@D)
	@echo "equiv: writing $@ from $(EQUIV_LAYOUT).def"
	@NETLIST_DEF=$(abspath $(EQUIV_LAYOUT).def) NETLIST_VERILOG=$(abspath $@).part \
	    $(FLOW_PNR) scripts/def_to_verilog.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@mv $@.part $@

# Run the checker in the real folder, with its inputs one level below, because it refuses paths through
# links and inputs in its own folder
equiv: $(EQUIV_NET) tools/equiv_job.yaml
	@echo "equiv: checking $(EQUIV_NET) against the RTL"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@real=$$(realpath $(EQUIV_DIR)); \
	echo "equiv: writing the reference without $(EQUIV_SCAN_OUT)"; \
	gatesyn ref --top $(FLOW_DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(EQUIV_SCAN_OUT) \
	    -o $$real/in/ref.v --findings $$real/in/findings.txt $(abspath $(FLOW_RTL)) > $$real/ref.log 2>&1 \
	    || { cat $$real/ref.log; exit 1; }; \
	echo "equiv: copying the netlist without $(EQUIV_SCAN_OUT), and the synthesis stages"; \
	sed -e '/^ *$(EQUIV_SCAN_OUT),$$/d' -e 's/, *$(EQUIV_SCAN_OUT));$$/);/' \
	    -e 's/^ *output\( \[[0-9]*:0\]\)* $(EQUIV_SCAN_OUT);$$/ wire\1 $(EQUIV_SCAN_OUT);/' \
	    $(EQUIV_NET) > $$real/in/net.v || exit 1; \
	cp -r $(EQUIV_STAGES) $$real/in/stages || exit 1; \
	sed -e "s|@TOP@|$(FLOW_DESIGN)|" -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e "s|@TAP@|$(EQUIV_TAP)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/equiv_job.yaml > $$real/job.yaml; \
	echo "equiv: running the check in $$real"; \
	cd $$real && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h "Verdict\|diagnosis" eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "equiv: FAILED, exit $$status (see $$real/report.json)"; exit 1; fi; \
	echo "equiv: netlist equivalent to the RTL"

# Register-paired comparison for the functional ECO
ECO_COMPARE_SCRIPT := tools/eco_compare.py
ECO_COMPARE = $(PYTHON) $(ECO_COMPARE_SCRIPT) --threads 4 --wall 900 $(addprefix --lib ,$(EQUIV_LIBS))

# The checker seen to refuse a bad netlist: passes only where the check ran to a report whose verdict is not
# EQUIVALENT (NOT EQUIVALENT, or INCONCLUSIVE, which the equiv target fails too)
.PHONY: equiv-refused
equiv-refused:
	@if $(MAKE) equiv; then echo "equiv-refused: $(EQUIV_NET) was proved equal to the RTL"; exit 1; fi
	@$(PYTHON) -c "import json, sys; report = json.load(open('$(EQUIV_DIR)/report.json')); \
	    print('equiv-refused: verdict', report['verdict'] + ':', report.get('why', '')); \
	    sys.exit(report['verdict'] == 'EQUIVALENT')"
