CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_LAYOUT ?= $(or $(RESULTS_DIR),$(CHECKS_ROOT)/build/mayon_mmu)
PLACED_DEF ?= $(CHECKS_LAYOUT)/place.def
ROUTED_DEF ?= $(CHECKS_LAYOUT)/final.def
FINAL_NETLIST ?= $(CHECKS_LAYOUT)/final.v
ROUTED_SPEF ?=
UTILIZATION_STAGE ?= placed
CHECK_THREADS ?= 4
CHECK_OPENROAD ?= openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit
EXPECT_MISS := bash $(CHECKS_ROOT)/scripts/expect_miss.sh
SELFTEST_DIR := $(CHECKS_BUILD)/selftest

# CHECKS
.PHONY: check-floorplan check-vt check-insertion check-scan checks
check-floorplan:
	DEF_FILE=$(PLACED_DEF) UTILIZATION_STAGE=$(UTILIZATION_STAGE) $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/check_floorplan.tcl

check-vt:
	python3 $(CHECKS_ROOT)/scripts/check_vt.py $(FINAL_NETLIST)

check-insertion:
	DEF_FILE=$(ROUTED_DEF) SPEF_FILE=$(ROUTED_SPEF) $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/check_insertion.tcl

check-scan:
	SCAN_WORK=$(CHECKS_BUILD)/scan THREADS=$(CHECK_THREADS) bash $(CHECKS_ROOT)/scripts/scan_shift.sh $(FINAL_NETLIST)

checks: check-floorplan check-vt check-insertion check-scan

# STEPPING B
# The same checks on the ECO's database and netlist. The ECO has no placed database of its own,
# so the floorplan check reads the routed one and only reports utilization. Pass B's own
# extraction as ROUTED_SPEF.
STEPPING_B_LAYOUT ?= $(CHECKS_ROOT)/build/mayon_mmu_b
STEPPING_B_SETTINGS = PLACED_DEF=$(STEPPING_B_LAYOUT)/final.def UTILIZATION_STAGE=routed ROUTED_DEF=$(STEPPING_B_LAYOUT)/final.def \
  FINAL_NETLIST=$(STEPPING_B_LAYOUT)/final.v CHECKS_BUILD=$(CHECKS_BUILD)/mayon_mmu_b

.PHONY: check-floorplan-b check-vt-b check-insertion-b check-scan-b checks-b
check-floorplan-b check-vt-b check-insertion-b check-scan-b:
	$(MAKE) --no-print-directory -C $(CHECKS_ROOT) $(@:-b=) $(STEPPING_B_SETTINGS)

checks-b: check-floorplan-b check-vt-b check-insertion-b check-scan-b

# SELF-TEST
# Each check runs on a bad input and must fail with the miss that the input was made to show.
.PHONY: checks-selftest selftest-floorplan selftest-vt selftest-insertion selftest-scan
checks-selftest: selftest-floorplan selftest-vt selftest-insertion selftest-scan

selftest-floorplan:
	@mkdir -p $(SELFTEST_DIR)
	python3 $(CHECKS_ROOT)/tests/cases/floorplan_bad.py $(PLACED_DEF) $(SELFTEST_DIR)/floorplan_bad.def
	@DEF_FILE=$(SELFTEST_DIR)/floorplan_bad.def ROUTING_SETTINGS=$(CHECKS_ROOT)/tests/cases/routing_m8.tcl \
	  $(EXPECT_MISS) floorplan $(SELFTEST_DIR)/floorplan.log \
	  -e 'miss utilization' -e 'miss aspect' -e 'miss halo' -e 'miss pins: axi_awvalid on the east' \
	  -e 'miss orientation: .*u_tlb_b0' -e 'miss orientation: .*R180' \
	  -e 'miss layers: routing_m8' -e 'miss layers: 1 signal wires on M8' -e 'miss chains' \
	  -- $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/check_floorplan.tcl

selftest-vt:
	@$(EXPECT_MISS) vt $(SELFTEST_DIR)/vt.log -e '^vt mix: FAIL SLVT 3 of 7 cells' \
	  -- python3 $(CHECKS_ROOT)/scripts/check_vt.py $(CHECKS_ROOT)/tests/cases/vt_slvt_heavy.v

selftest-insertion:
	@mkdir -p $(SELFTEST_DIR)
	CASE_DEF=$(SELFTEST_DIR)/slow_tree.def $(CHECK_OPENROAD) $(CHECKS_ROOT)/tests/cases/slow_tree.tcl \
	  > $(SELFTEST_DIR)/slow_tree.log 2>&1
	@DEF_FILE=$(SELFTEST_DIR)/slow_tree.def SDC_FILE=$(CHECKS_ROOT)/tests/cases/slow_tree.sdc \
	  $(EXPECT_MISS) insertion $(SELFTEST_DIR)/insertion.log \
	  -e 'miss: core_flop/CLK' -e '^insertion: FAIL clk insertion' \
	  -- $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/check_insertion.tcl

selftest-scan:
	@mkdir -p $(SELFTEST_DIR)
	python3 $(CHECKS_ROOT)/tests/cases/scan_broken.py $(FINAL_NETLIST) $(SELFTEST_DIR)/scan_broken.v
	@SCAN_WORK=$(SELFTEST_DIR)/scan THREADS=$(CHECK_THREADS) \
	  $(EXPECT_MISS) scan $(SELFTEST_DIR)/scan.log -e '^scan shift: FAIL 1 of 16 chains' \
	  -- bash $(CHECKS_ROOT)/scripts/scan_shift.sh $(SELFTEST_DIR)/scan_broken.v
