# EQUIVALENCE
# make eqcheck-synth: the synthesized netlist against the RTL.
# make eqcheck-route: the routed netlist against the RTL, in functional mode with the scan outputs taken off.
EQ_ROOT ?= build/eqcheck
EQ_BUDGET_S ?= 3600
ROUTED_NETLIST ?= build/mayon_mmu/final.v

EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBERTY = $(foreach vt,LVT SLVT,\
  $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQ_LIB_DIR)/fakeram7_64x256.lib $(EQ_LIB_DIR)/fakeregfile_128x64.lib
comma := ,
space := $(subst x,,x x)
EQ_LIBERTY_YAML = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBERTY),'$(lib)'))

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
# eq_run: folder, netlist, extra job line, ports removed
define eq_run
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top mayon_mmu $(foreach lib,$(EQ_LIBERTY),--lib $(lib)) --threads 4 \
	  $(foreach port,$(4),--remove-port $(port)) \
	  $(foreach dir,$(SYNTH_INCLUDES),-I $(dir)) $(foreach define,$(SYNTH_DEFINES),-D $(define)) \
	  -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(SYNTH_RTL) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	$(if $(4),python3 tools/remove_ports.py $(2) $(1)/in/net.v mayon_mmu $(4),cp $(2) $(1)/in/net.v)
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY_YAML)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" tools/eqcheck_job.yaml.in > $(1)/job.yaml
	$(if $(3),echo $(3) >> $(1)/job.yaml)
	cd $(shell realpath -m $(1)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status"; exit 1; fi
endef

.PHONY: eqcheck-synth eqcheck-route
eqcheck-synth: $(SYNTH_DIR)/mayon_mmu.v
	$(call eq_run,$(EQ_ROOT)/synth,$(SYNTH_DIR)/mayon_mmu.v,,)

eqcheck-route: $(ROUTED_NETLIST) $(SYNTH_DIR)/mayon_mmu.v
	$(call eq_run,$(EQ_ROOT)/route,$(ROUTED_NETLIST),'constants: {scan_en: 0}',scan_out)
