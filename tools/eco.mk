# STEPPING B
# make eco-src: the RTL and bench with eco/rtl.patch and eco/bench.patch, in build/eco/src.
# make eco-bench: the bench runs of stepping B through the sign-off command.
# make eco-synth: gatesyn on the patched RTL, with the same script as the base.
# make eco-layout: the ECO script on the routed base database, into build/mayon_mmu_b.
# make eqcheck-eco: the ECO'd netlist against the patched RTL.
# make xcheck-b: the four-state run on the patched RTL.
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_CONFIG ?= signoff/mayon_mmu_b.toml
ECO_RESULTS ?= $(abspath build/mayon_mmu_b)
ECO_BASE ?= $(abspath build/mayon_mmu/final.odb)
ECO_DESIGN_JSON := designs/mayon_mmu_b.json

.PHONY: eco-src eco-bench eco-synth eco-layout eqcheck-eco xcheck-b
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: eco/rtl.patch eco/bench.patch $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < eco/rtl.patch
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < eco/bench.patch
	touch $@

eco-bench: $(ECO_SRC)/.patched
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench_b

eco-synth: $(ECO_SYNTH_DIR)/mayon_mmu.v

# The inner make has its own rule for this netlist, so the rule stands only in the outer one.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/mayon_mmu.v: $(ECO_SRC)/.patched tools/synth.tcl $(SYNTH_SDC)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR)
endif

eco-layout: $(ECO_RESULTS)/final.def

$(ECO_RESULTS)/final.def: $(ECO_SYNTH_DIR)/mayon_mmu.v $(ECO_BASE) flow/mayon_mmu/eco.tcl flow/eco_netlist.py
	mkdir -p $(ECO_RESULTS)
	cd $(ECO_RESULTS) && RESULTS_DIR=$(ECO_RESULTS) STAGE_INPUT=$(ECO_BASE) \
	  ECO_NETLIST=$(abspath $(ECO_SYNTH_DIR)/mayon_mmu.v) \
	  $(call pnr_stage,$(FLOW_DIR)/$(DESIGN)/eco.tcl,$(ECO_RESULTS)/eco.log)

# The reference is the patched RTL, and the synthesis stages of the patched netlist serve as hints.
eqcheck-eco: $(ECO_RESULTS)/final.def
	$(MAKE) --no-print-directory eqcheck-route DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  ROUTED_NETLIST=$(ECO_RESULTS)/final.v EQ_ROOT=$(ECO_DIR)/eqcheck

xcheck-b: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_DIR=build/xcheck_b
