XCHECK_SEED ?= 1
XCHECK_DIR ?= build/xcheck
XCHECK_RTL ?= rtl
XCHECK_LIBRARIES = -y $(XCHECK_RTL) -y tb/macros -y tb/kit +libext+.sv+.v

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	poppy sim $(XCHECK_RTL)/mayon_pkg.sv -f tests/xcheck/xcheck.f $(XCHECK_LIBRARIES) --top xcheck_tb --seed $(XCHECK_SEED) > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -n 40 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep -q '^xcheck passed' $(XCHECK_DIR)/xcheck.log || { tail -n 40 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep '^xcheck passed' $(XCHECK_DIR)/xcheck.log

