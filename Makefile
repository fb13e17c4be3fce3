SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/equiv.mk
include eco/final.mk
include model/model.mk
include tools/handoff.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_OUT ?= build/signoff-ci
REV ?= base

SIM_MODELS := $(sort $(wildcard tb/models/*.sv))

help:
	@echo "make lint         Verilator lint of the whole RTL"
	@echo "make model        Murphi models of the tunnel protocol and the issue pipeline (outside CI)"
	@echo "make model-test   reference model self-test"
	@echo "make ci           the checks that run on every landing"
	@echo "make flow-all     synthesis and placement of every level, with the partitions' abstracts"
	@echo "make handoff      hand-off views of both revisions in build/handoff/REV/, listed in its MANIFEST.csv"
	@echo "make bench-extra  the bench runs beyond the twelve of the sign-off bench check, both revisions (outside CI)"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module pta_top $(pta_top_RTL) $(SIM_MODELS)

# Signoff builds the bench again for each of bench, coverage and mutants, one
# build after another, and nearly all of a build is one compile of the
# testbench, which -j does not shorten. So each check of each level runs in a
# session of its own, at one thread. A mutant run gets more threads for the
# proofs and runs that follow its build, the top's most.
CI_FUNCTION_CORES := 1
ci_cores_mutants_pta_adapter := 2
ci_cores_mutants_pta_hub := 1
ci_cores_mutants_pta_top := 5
ci_only_bench := lock,design,bench
ci_only_coverage := coverage
ci_only_mutants := mutants

define ci_function_rule
.PHONY: ci-$(2)-$(1)
ci-$(2)-$(1):
	$$(SIGNOFF) run signoff/$(1).toml -j $$(or $$(ci_cores_$(2)_$(1)),$$(CI_FUNCTION_CORES)) -D rev=$$(REV) \
	  --only $$(ci_only_$(2)) --out $$(SIGNOFF_OUT)/$(1)-$(2)
endef
$(foreach level,$(LEVELS),$(foreach check,bench coverage mutants,$(eval $(call ci_function_rule,$(level),$(check)))))

# the final revision's adapter, on the copy that final-rtl patches
ci-bench-final: final-rtl
	$(SIGNOFF) run signoff/pta_adapter-final.toml -j $(CI_FUNCTION_CORES) \
	  --only lock,design,bench --out $(SIGNOFF_OUT)/pta_adapter-final-bench

CI_FUNCTION := $(addprefix ci-function-,$(LEVELS))
$(CI_FUNCTION): ci-function-%: ci-bench-% ci-coverage-% ci-mutants-%
ci-function: $(CI_FUNCTION) ci-bench-final

CI_EARLY := $(addprefix ci-early-,$(LEVELS))

.PHONY: help lint ci ci-function $(CI_FUNCTION) ci-bench-final ci-early $(CI_EARLY) ci-place ci-equiv ci-floorplan

# flow through placement, with its own checks, on the adapter; the hub and the
# top follow so that every level gets its early sign-off run on a placed DEF
# (report-LEVEL writes that DEF; flow-all writes only the top's)
placed_def = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)/3_place.def
placed_odb = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)/3_place.odb

# the two partitions are laid out side by side
CI_FLOW_THREADS := 3

ci-place:
	$(MAKE) checks-pta_adapter report-pta_adapter FLOW_THREADS=$(CI_FLOW_THREADS)
	$(MAKE) -j 2 flow-all FLOW_THREADS=$(CI_FLOW_THREADS)
	$(MAKE) checks-pta_hub report-pta_hub checks-pta_top FLOW_THREADS=$(CI_FLOW_THREADS)

CI_EQUIV_THREADS := 4

ci-equiv:
	$(MAKE) equiv-pta_adapter NETLIST=$(call placed_odb,pta_adapter) EQUIV_THREADS=$(CI_EQUIV_THREADS)

ci-floorplan:
	$(PYTHON) scripts/check_floorplan.py pta_adapter $(call placed_def,pta_adapter)
	$(PYTHON) scripts/check_floorplan.py pta_hub $(call placed_def,pta_hub)
	$(PYTHON) scripts/check_floorplan.py pta_top $(call placed_def,pta_top) \
	  --lef $(FLOW_BUILD)/pta_adapter/views/pta_adapter.lef --lef $(FLOW_BUILD)/pta_hub/views/pta_hub.lef

CI_EARLY_CORES := 2

$(CI_EARLY): ci-early-%:
	$(SIGNOFF) run signoff/$*.toml -j $(CI_EARLY_CORES) -D rev=$(REV) \
	  --early $(call placed_def,$*) --out $(SIGNOFF_OUT)/$*.early

ci-early: $(CI_EARLY)

# Fifteen threads at most. The mutant runs and the final adapter's bench hold
# nine throughout. The benches and coverage of the three levels take the other
# six, and the flow takes them over once those runs end. Every part runs, and
# ci fails if any of them failed.
ci: lint model-test four-state
	status=0; \
	$(MAKE) -j 4 -O -k $(addprefix ci-mutants-,$(LEVELS)) ci-bench-final & side=$$!; \
	$(MAKE) -j 6 -O -k $(foreach level,$(LEVELS),ci-bench-$(level) ci-coverage-$(level)) || status=1; \
	$(MAKE) ci-place || status=1; \
	$(MAKE) -k ci-equiv ci-floorplan || status=1; \
	$(MAKE) -j 3 -O -k ci-early || status=1; \
	wait $$side || status=1; \
	exit $$status

# bench runs beyond the twelve that the sign-off command's bench check takes,
# on both revisions (outside CI)
bench-extra: final-rtl
	status=0; \
	scripts/bench_extra.sh $(CURDIR) $(CURDIR)/build/bench_extra/base || status=1; \
	scripts/bench_extra.sh $(CURDIR)/$(FINAL_DIR) $(CURDIR)/build/bench_extra/final +rev=final || status=1; \
	exit $$status

# Every level of both revisions from the checkout to GDS, the sign-off
# command on each, then the project's own checks for each revision. The four
# partition layouts (adapter and hub of each revision) go side by side. The
# three partition runs (base adapter, hub, final adapter) then go side by side
# at four threads each, about two hours and under a third of the machine's
# memory apiece, while the base top and the final top's ECO are laid out. The
# two top runs follow one after the other, since each reads its partitions'
# verdicts and powers and takes about 35 GB. Every step runs, and the target
# fails if any of them failed.
SIGNOFF_FLAGS ?= --record
SIGNOFF_TOP_CORES ?= 12
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) --out build/signoff/$(3) > build/signoff/$(3).log 2>&1
SIGNOFF_RUNS := pta_adapter-base pta_hub-base pta_adapter-final pta_top-base pta_top-final

FINAL_RESULTS = $(FINAL_FLOW_BUILD)/$(1)/results/asap7/$(1)/final
BASE_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: bench-extra signoff signoff-layouts signoff-partition-layouts signoff-top-layouts signoff-runs signoff-partition-runs \
  signoff-top-runs signoff-verdicts signoff-checks-base signoff-checks-final
signoff:
	status=0; \
	$(MAKE) signoff-partition-layouts || exit 1; \
	$(MAKE) signoff-partition-runs & runs=$$!; \
	$(MAKE) signoff-top-layouts || status=1; \
	wait $$runs || status=1; \
	$(MAKE) signoff-top-runs || status=1; \
	$(MAKE) signoff-verdicts || status=1; \
	$(MAKE) signoff-checks-base || status=1; \
	$(MAKE) signoff-checks-final || status=1; \
	exit $$status

signoff-layouts: signoff-partition-layouts
	$(MAKE) signoff-top-layouts

signoff-partition-layouts:
	$(MAKE) -j 4 abstract-pta_adapter abstract-pta_hub final-adapter final-hub-layout

signoff-top-layouts:
	$(MAKE) route-pta_top
	$(MAKE) final-top

signoff-runs: signoff-partition-runs
	$(MAKE) signoff-top-runs
	$(MAKE) signoff-verdicts

signoff-partition-runs:
	mkdir -p build/signoff
	status=0; \
	$(call signoff_run,pta_adapter,$(SIGNOFF_CORES),pta_adapter-base) & adapter=$$!; \
	$(call signoff_run,pta_hub,$(SIGNOFF_CORES),pta_hub-base) & hub=$$!; \
	$(call signoff_run,pta_adapter-final,$(SIGNOFF_CORES),pta_adapter-final) & final=$$!; \
	wait $$adapter || status=1; \
	wait $$hub || status=1; \
	wait $$final || status=1; \
	exit $$status

signoff-top-runs:
	mkdir -p build/signoff
	status=0; \
	$(call signoff_run,pta_top,$(SIGNOFF_TOP_CORES),pta_top-base) || status=1; \
	$(call signoff_run,pta_top-final,$(SIGNOFF_TOP_CORES),pta_top-final) || status=1; \
	exit $$status

signoff-verdicts:
	status=0; \
	for run in $(SIGNOFF_RUNS); do \
	  tail -n 1 build/signoff/$$run.log; \
	  grep -q '^SIGNOFF PASS' build/signoff/$$run.log || status=1; \
	done; \
	exit $$status

signoff-checks-base:
	status=0; \
	$(PYTHON) scripts/slvt_share.py $(foreach level,$(LEVELS),$(call BASE_RESULTS,$(level))/6_final.def) || status=1; \
	for level in pta_adapter pta_hub; do \
	  $(PYTHON) scripts/scan_shift.py $(call BASE_RESULTS,$$level)/6_final.v --out build/checks/scan_shift/$$level-base || status=1; \
	done; \
	$(PYTHON) scripts/scan_shift.py $(call BASE_RESULTS,pta_top)/6_final.v --out build/checks/scan_shift/pta_top-base \
	  --link $(call BASE_RESULTS,pta_adapter)/6_final.v --link $(call BASE_RESULTS,pta_hub)/6_final.v || status=1; \
	FLAT_OUT=build/checks/flat_timing/base scripts/flat_timing.sh \
	  build/signoff/pta_top-base build/signoff/pta_adapter-base build/signoff/pta_hub-base || status=1; \
	FOUR_STATE_OUT=build/checks/four_state/base $(MAKE) four-state || status=1; \
	exit $$status

# The final top's netlist and routes are the base top's, so its scan shift
# links the base top's netlist with the final adapters'. The hub is signed
# off by its base run.
signoff-checks-final:
	status=0; \
	$(MAKE) final-outline-all || status=1; \
	$(PYTHON) scripts/check_floorplan.py pta_adapter $(call FINAL_RESULTS,pta_adapter)/6_final.def --routed --utilization 0.55 || status=1; \
	$(PYTHON) scripts/slvt_share.py $(foreach level,$(LEVELS),$(call FINAL_RESULTS,$(level))/6_final.def) || status=1; \
	$(PYTHON) scripts/scan_shift.py $(call FINAL_RESULTS,pta_adapter)/6_final.v --out build/checks/scan_shift/pta_adapter-final || status=1; \
	$(PYTHON) scripts/scan_shift.py $(call FINAL_RESULTS,pta_top)/6_final.v --out build/checks/scan_shift/pta_top-final \
	  --link $(call FINAL_RESULTS,pta_adapter)/6_final.v --link $(call FINAL_RESULTS,pta_hub)/6_final.v || status=1; \
	FLAT_OUT=build/checks/flat_timing/final scripts/flat_timing.sh \
	  build/signoff/pta_top-final build/signoff/pta_adapter-final build/signoff/pta_hub-base || status=1; \
	FOUR_STATE_OUT=build/checks/four_state/final SIMULATOR="$(POPPY) sim --threads 2" scripts/four_state_reset.sh $(FINAL_DIR) || status=1; \
	exit $$status
