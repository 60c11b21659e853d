DESIGN ?= mayon_mmu
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)
RESULTS_DIR ?= $(ROOT_DIR)/build/$(DESIGN)
NETLIST ?= $(ROOT_DIR)/build/synth/$(DESIGN).v
SDC_FILE ?= $(FLOW_DIR)/constraints/func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export DESIGN FLOW_DIR RESULTS_DIR NETLIST SDC_FILE PLATFORM_DIR

include $(ROOT_DIR)/tools/pnr.mk

# STAGES
# Each stage reads the database of the one before. A stage joins the chain once its script
# exists, so the clock tree comes between placement and global routing, and the setup fix on
# the routed database between detailed routing and fill.
SCRIPT_DIR := $(FLOW_DIR)/$(DESIGN)
STAGES := $(foreach stage,floorplan pdn place cts groute route fix finish,\
  $(if $(wildcard $(SCRIPT_DIR)/$(stage).tcl),$(stage)))

SHARED_INPUTS := $(wildcard $(FLOW_DIR)/lib/*.tcl) $(SCRIPT_DIR)/setup.tcl \
  $(ROOT_DIR)/tools/pnr.mk $(wildcard $(SDC_FILE))
STAGE_SETTINGS := DIE_WIDTH DIE_HEIGHT SDC_FILE NETLIST

# A stage runs again when the checksums of its inputs change, not their dates.
define write_sums
	@mkdir -p $(RESULTS_DIR)
	@{ sha256sum $(1); $(foreach name,$(STAGE_SETTINGS),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

define stage_rules
$(RESULTS_DIR)/$(1).sums: $(2) FORCE
	$$(call write_sums,$(SHARED_INPUTS) $(SCRIPT_DIR)/$(1).tcl $(2))

$(RESULTS_DIR)/$(1).odb: $(RESULTS_DIR)/$(1).sums
	cd $(RESULTS_DIR) && STAGE_INPUT=$(strip $(2)) \
	  $$(call pnr_stage,$(SCRIPT_DIR)/$(1).tcl,$(RESULTS_DIR)/$(1).log)

$(1): $(RESULTS_DIR)/$(1).odb
.PHONY: $(1)
endef

$(eval $(call stage_rules,floorplan,$(NETLIST)))
$(foreach index,$(shell seq 2 $(words $(STAGES))),$(eval $(call stage_rules,$(word $(index),$(STAGES)),\
  $(RESULTS_DIR)/$(word $(shell expr $(index) - 1),$(STAGES)).odb)))

# PICTURE
PICTURE_STAGE ?= groute
PICTURE_RESOLUTION ?= 0.2
picture:
	cd $(RESULTS_DIR) && PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(RESULTS_DIR)/picture.log 2>&1

clean_layout:
	rm -rf $(RESULTS_DIR)

.PHONY: picture clean_layout FORCE
FORCE:

# FINAL CHECKS AND HAND-OFF
# finish writes final.odb, .def, .v, .gds and final.checks.rpt beside its own database.
check_route: $(RESULTS_DIR)/finish.odb
	python3 $(FLOW_DIR)/check_route.py $(RESULTS_DIR)/final.checks.rpt $(ROOT_DIR)/signoff/pending

HANDOFF_DIR ?= $(ROOT_DIR)/build/handoff
HANDOFF_CORNERS := ss tt ff
STEPPING_B_RESULTS ?= $(ROOT_DIR)/build/mayon_mmu_b

# Each stepping's views go to a folder named after its sign-off configuration. Both keep the
# cell name $(DESIGN), so that either drops into the same place in the chip.
# $(call handoff_views,RESULTS,OUT)
define handoff_views
	mkdir -p $(2)
	grep -v set_driving_cell $(SDC_FILE) > $(2)/$(DESIGN)_views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  (cd $(1) && RESULTS_DIR=$(1) HANDOFF_CORNER=$$corner HANDOFF_DIR=$(2) \
	    $(call pnr_stage,$(SCRIPT_DIR)/handoff.tcl,$(2)/$$corner.log)) || exit 1; \
	done
	cp $(1)/final.gds $(2)/$(DESIGN).gds
	cp $(1)/final.v $(2)/$(DESIGN).v
endef

handoff: handoff-base handoff-b

handoff-base: $(RESULTS_DIR)/finish.odb
	$(call handoff_views,$(RESULTS_DIR),$(HANDOFF_DIR)/mayon_mmu)

# Stepping B's database comes from the ECO (make stepping-b).
handoff-b: $(STEPPING_B_RESULTS)/final.def
	$(call handoff_views,$(STEPPING_B_RESULTS),$(HANDOFF_DIR)/mayon_mmu_b)

.PHONY: check_route handoff handoff-base handoff-b
