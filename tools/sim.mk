# Four-state reset check in Poppy, included from the top Makefile

XCHECK_DIR ?= build/bench/xcheck
XCHECK_SEED ?= 1
XCHECK_RTL ?= $(sort $(wildcard rtl/*.v))

.PHONY: xcheck

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(abspath $(XCHECK_RTL) tb/models/fakeram_256x128.v tb/xcheck_tb.sv) > $(XCHECK_DIR)/files.f
	@status=0; \
	poppy sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed $(XCHECK_SEED) --threads 4 \
	  > $(XCHECK_DIR)/xcheck.log 2>&1 || status=$$?; \
	grep -E '^xcheck:|unknown|XCHECK PASS|Error' $(XCHECK_DIR)/xcheck.log | head -20; \
	if [ $$status -ne 0 ] || ! grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log; then \
	  echo "xcheck: FAIL (poppy exit $$status, log in $(XCHECK_DIR)/xcheck.log)"; exit 1; \
	fi
