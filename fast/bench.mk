# Testbench runs of the speed grade

FAST_BENCH_OUT ?= $(FAST_BUILD)
FAST_BENCH_JOBS ?= 4
FAST_BENCH = $(PYTHON) scripts/run_bench.py --sim "$(SIM_RUN)" --period-ns $(FAST_PERIOD_NS) --jobs $(FAST_BENCH_JOBS)

# Limits of the specification: engine cycles of a symbol, latency in samples plus cycles
FAST_SYMBOL_LIMIT ?= 70000
FAST_LATENCY_SAMPLES ?= 4416
FAST_LATENCY_CYCLES ?= 8

.PHONY: fast-bench fast-bench-reset fast-bench-48 fast-bench-dense fast-bench-lanes2 fast-cases-check fast-bench-probes \
    fast-reach-cases-check fast-bench-reach

# Logs of the runs with figures, named by their plusargs
FAST_WORKLOAD_LOG := case=workload,gap=39,figures.log
FAST_WORKLOAD_48_LOG := case=workload,gap=47,figures.log
FAST_DENSE_LOG := case=dense,gap=39,figures.log

# Keep four simulator threads in all, one for each run side by side
fast-bench fast-bench-reset fast-bench-48 fast-bench-dense fast-bench-lanes2 fast-bench-probes fast-bench-reach: SIM_THREADS = 1

# Check a log's figures against the limits, given the log, the cycles a sample and a name
define fast_figures
	@log='$(1)'; \
	symbol=$$(sed -n 's/^FIGURE symbol_cycles //p' "$$log"); \
	stall=$$(sed -n 's/^FIGURE stall_cycles //p' "$$log"); \
	latency=$$(sed -n 's/^FIGURE latency_cycles //p' "$$log"); \
	for value in "$$symbol" "$$latency"; do \
	    case "$$value" in ''|0|*[!0-9]*) echo "$(3): no figures in $$log"; exit 1;; esac; \
	done; \
	latency_limit=$$(( $(FAST_LATENCY_SAMPLES) * $(2) + $(FAST_LATENCY_CYCLES) )); \
	grep '^symbol [0-9]* (sym_num' "$$log" | sed 's/^/$(3): /'; \
	echo "$(3): symbol_cycles $$symbol with stall_cycles $$stall, limit $(FAST_SYMBOL_LIMIT)"; \
	echo "$(3): latency_cycles $$latency at $(2) cycles a sample, limit $$latency_limit"; \
	if [ "$$symbol" -gt $(FAST_SYMBOL_LIMIT) ]; then echo "$(3): symbol cycles over the limit"; exit 1; fi; \
	if [ "$$latency" -gt "$$latency_limit" ]; then echo "$(3): latency over the limit"; exit 1; fi
endef

# The bench's twelve runs on the grade's sources, at the grade's clock.
# The +gap plusarg counts the idle cycles after each beat, so +gap=39 sends a sample every 40 cycles.
fast-bench: $(FAST_SRC)/design.json
	$(FAST_BENCH) --design $(FAST_SRC)/design.json --out $(FAST_BENCH_OUT)/bench
	$(call fast_figures,$(FAST_BENCH_OUT)/bench/$(FAST_WORKLOAD_LOG),40,fast-bench)

# The ingress reset bench on the grade's sources, with the runs that the release's sign-off configuration gives it
fast-bench-reset: $(FAST_SRC)/design.json
	$(FAST_BENCH) --design $(FAST_SRC)/design.json --out $(FAST_BENCH_OUT)/bench-reset --extra-bench $(FAST_CONFIG)

# The workload at the grade's own spacing of 48 cycles a sample
fast-bench-48: $(FAST_SRC)/design.json
	$(FAST_BENCH) --design $(FAST_SRC)/design.json --out $(FAST_BENCH_OUT)/bench-48 --only "+case=workload +gap=47 +figures"
	$(call fast_figures,$(FAST_BENCH_OUT)/bench-48/$(FAST_WORKLOAD_48_LOG),48,fast-bench-48)

# Regenerate the grade's own cases from the grade's model and compare
fast-cases-check: $(FAST_SRC)/design.json fast/make_dense_case.py
	rm -rf $(FAST_BENCH_OUT)/cases-check
	$(PYTHON) fast/make_dense_case.py --model $(FAST_SRC)/model --out $(FAST_BENCH_OUT)/cases-check
	diff -r -q $(FAST_BENCH_OUT)/cases-check fast/cases
	@echo "fast-cases: fast/cases matches its generator"

# The bench takes a case from tests/cases beside its own folder, so the dense case runs from a folder that
# holds a copy of the grade's bench and fast/cases, with a design description pointing at both.
FAST_DENSE_RUN := $(FAST_BENCH_OUT)/dense-run
FAST_DENSE_PLUSARGS := +case=dense +gap=39 +figures

fast-bench-dense: fast-cases-check
	rm -rf $(FAST_DENSE_RUN)
	mkdir -p $(FAST_DENSE_RUN)/tests
	cp -r $(FAST_SRC)/tb $(FAST_DENSE_RUN)/tb
	cp -r fast/cases $(FAST_DENSE_RUN)/tests/cases
	$(PYTHON) -c "import json, sys; source, run = sys.argv[1:3]; design = json.load(open(source + '/design.json')); \
	    design['bench']['files'] = [name.replace(source + '/tb/', run + '/tb/') for name in design['bench']['files']]; \
	    design['bench']['data'] = [run + '/tests/cases']; design['bench']['plusargs'] = [sys.argv[3]]; \
	    json.dump(design, open(run + '/design.json', 'w'), indent=1)" $(FAST_SRC) $(FAST_DENSE_RUN) "$(FAST_DENSE_PLUSARGS)"
	$(FAST_BENCH) --design $(FAST_DENSE_RUN)/design.json --out $(FAST_BENCH_OUT)/bench-dense --only "$(FAST_DENSE_PLUSARGS)"
	@grep '^case dense from' '$(FAST_BENCH_OUT)/bench-dense/$(FAST_DENSE_LOG)'
	$(call fast_figures,$(FAST_BENCH_OUT)/bench-dense/$(FAST_DENSE_LOG),40,fast-bench-dense)

# Regenerate the reach cases from the grade's model and compare
FAST_REACH_DIR ?= tests/cases/reach

fast-reach-cases-check: $(FAST_SRC)/design.json area/make_reach_cases.py
	rm -rf $(FAST_BENCH_OUT)/reach-check
	$(PYTHON) area/make_reach_cases.py --model $(FAST_SRC)/model --out $(FAST_BENCH_OUT)/reach-check
	diff -r -q $(FAST_BENCH_OUT)/reach-check $(FAST_REACH_DIR)
	@echo "fast-reach-cases: $(FAST_REACH_DIR) matches its generator"

# The reach cases run from a copy of the grade's bench and the checked cases, as the dense case does
FAST_REACH_RUN := $(FAST_BENCH_OUT)/reach-run
FAST_REACH_CASES := reach_even reach_odd reach_high reach_excess reach_lanes

fast-bench-reach: fast-reach-cases-check
	rm -rf $(FAST_REACH_RUN)
	mkdir -p $(FAST_REACH_RUN)/tests
	cp -r $(FAST_SRC)/tb $(FAST_REACH_RUN)/tb
	cp -r $(FAST_REACH_DIR) $(FAST_REACH_RUN)/tests/cases
	$(PYTHON) -c "import json, sys; source, run = sys.argv[1:3]; design = json.load(open(source + '/design.json')); \
	    design['bench']['files'] = [name.replace(source + '/tb/', run + '/tb/') for name in design['bench']['files']]; \
	    design['bench']['data'] = [run + '/tests/cases']; design['bench']['plusargs'] = sys.argv[3:]; \
	    json.dump(design, open(run + '/design.json', 'w'), indent=1)" $(FAST_SRC) $(FAST_REACH_RUN) \
	    $(foreach case,$(FAST_REACH_CASES),"+case=$(case)")
	$(FAST_BENCH) --design $(FAST_REACH_RUN)/design.json --out $(FAST_BENCH_OUT)/bench-reach \
	    $(foreach case,$(FAST_REACH_CASES),--only "+case=$(case)")

# Two lanes build and run on the grade's sources
fast-bench-lanes2: $(FAST_SRC)/design.json
	$(FAST_BENCH) --design $(FAST_SRC)/design.json --out $(FAST_BENCH_OUT)/bench-lanes2 --define GANNET_LANES=2 --only "+case=smoke2"

# Count the hazards that two runs must reach, with the probes bound into the grade's design
fast-bench-probes: $(FAST_SRC)/design.json
	$(FAST_BENCH) --design $(FAST_SRC)/design.json --out $(FAST_BENCH_OUT)/bench-probes --probes \
	    --only "+case=table_stall +gap=0 +probe_min_stall_table1_writes=10" \
	    --only "+case=refill_gaps +gap=0 +probe_min_refill_waits=100"
