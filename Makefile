# Mayon-MMU: RTL, bench, layout flow and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 4
SIGNOFF_CONFIG ?= signoff/mayon_mmu.toml

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
include scripts/checks.mk

help:
	@echo "make test        the CI checks: lock, design, bench and mutants, bench of stepping B, flow through routing, equivalence, early sign-off, floorplan check"
	@echo "make bench       bench runs on the RTL through the sign-off command"
	@echo "make synth       synthesis into build/synth"
	@echo "make route       the layout flow through detailed routing"
	@echo "make signoff     both steppings from a clean checkout to GDS, then their whole sign-off runs and the own checks"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC of both steppings in build/handoff"
	@echo "make model       the protocol models (outside CI)"

# FUNCTION
.PHONY: bench mutants
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# EARLY SIGN-OFF ON THE PLACED DESIGN
.PHONY: early
early: $(RESULTS_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(RESULTS_DIR)/place.def --out build/signoff/early

.PHONY: test signoff
test:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh

# PORT TRACES AGAINST THE FROZEN RTL
# The freeze commit, named by hash since a clone need not carry tags.
TRACE_REVISION ?= 7221f8d8eaf6601b3b28b8a0654b15f815d4b391
# The bench checks STATUS.idle in resets and sweeps since merge b8f747d, which the frozen RTL
# fails, so both sides run the bench of the mend's commit, the last that the frozen RTL passes.
TRACE_BENCH_REVISION ?= e68552dbbc86f9c413e8de459e0428756918cde7
.PHONY: trace-compare
trace-compare:
	bash scripts/trace_compare.sh $(TRACE_REVISION) $(TRACE_BENCH_REVISION)
