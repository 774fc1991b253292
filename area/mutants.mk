# Mutants of the speed grade's RTL patch

FAST_MUTANTS := $(FAST_BUILD)/mutants
FAST_MUTANT_RUNS := area/mutants_fast_runs.txt
FAST_MUTANTS_ACCEPTED ?= area/mutants_fast_accepted.toml
FAST_MUTANTS_PARALLEL ?= 3
FAST_MUTANTS_CPUS ?= 0-3
FAST_MUTANTS_ONLY ?=

.PHONY: fast-mutants

# Mutate the lines that fast/rtl.patch adds and run each mutant through the grade's bench at the grade's clock,
# the runs of tb/runs.txt first and then those of FAST_MUTANT_RUNS, until a run fails. A run with +figures also
# fails above the limits that fast-bench checks, and a build that the sequencer's own latency check refuses
# counts as caught. Each mutant builds in a simulator cache of its own, removed with its copy.
# The builds run several threads of their own, so the campaign is pinned to the four cores of FAST_MUTANTS_CPUS
# to leave the rest of the machine to other jobs. FAST_MUTANTS_ONLY takes mutant numbers to run alone.
fast-mutants: SIM_CACHE = {cache}
fast-mutants: SIM_THREADS = 1
fast-mutants: $(FAST_SRC)/design.json area/mutate_grade.py eco/mutate_patch.py $(FAST_MUTANTS_ACCEPTED) $(FAST_MUTANT_RUNS)
	taskset -c $(FAST_MUTANTS_CPUS) $(PYTHON) area/mutate_grade.py --patch fast/rtl.patch --src $(FAST_SRC) --sim "$(SIM_RUN)" \
	    --period-ns $(FAST_PERIOD_NS) --runs $(FAST_MUTANT_RUNS) --accepted $(FAST_MUTANTS_ACCEPTED) \
	    --figure-limits $(FAST_SYMBOL_LIMIT),$(FAST_LATENCY_SAMPLES),$(FAST_LATENCY_CYCLES) \
	    --elaboration "APPLY_LATENCY must be odd" --out $(FAST_MUTANTS) --parallel $(FAST_MUTANTS_PARALLEL) \
	    $(addprefix --mutant ,$(FAST_MUTANTS_ONLY))
