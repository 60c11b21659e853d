# SYNTHESIS
# make synth: gatesyn on the RTL of design.json, for the functional constraints.
DESIGN_JSON ?= design.json
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= flow/constraints/func.sdc

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
SYNTH_RTL = $(call design_list,files)
SYNTH_INCLUDES = $(call design_list,inc)
SYNTH_DEFINES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])).get("defines") or []; d = [f"{k}={v}" for k, v in d.items()] if isinstance(d, dict) else d; print(" ".join(d))' $(DESIGN_JSON) 2>/dev/null)

.PHONY: synth
synth: $(SYNTH_DIR)/mayon_mmu.v

$(SYNTH_DIR)/mayon_mmu.v: tools/synth.tcl $(SYNTH_SDC) $(DESIGN_JSON) $(SYNTH_RTL)
	@test -n "$(SYNTH_RTL)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) \
	  $(foreach dir,$(SYNTH_INCLUDES),-include $(dir)) $(foreach define,$(SYNTH_DEFINES),-define $(define)) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
