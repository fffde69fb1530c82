# scan shift, reset, fifo-to-register and spare cell checks

CHECKS_DIR = $(BUILD)/checks
SCAN_NETLIST ?= $(PLACED).v

.PHONY: check-scan check-scan-routed check-reset-x check-latency check-spares check-spares-selftest

check-scan:
	tools/scan_shift.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift

check-scan-routed:
	tools/scan_shift.sh $(ROUTED_NETLIST) $(CHECKS_DIR)/scan_shift_routed

check-reset-x:
	tools/reset_x.sh $(CHECKS_DIR)/reset_x

check-latency:
	tools/fifo_latency.sh $(CHECKS_DIR)/fifo_latency

# spare cells of the routed layout, less those a metal change took (SPARES_USED, a file of names)
SPARES_USED ?=
SPARE_ARGS = --cells "$(SPARE_CELLS)" --tie $(SPARE_TIE) --lef $(TECH_LEF) $(CELL_LEF)

check-spares:
	$(PYTHON_EXE) tests/layout/spares.py --def $(ROUTED_DEF) --reach $(SPARE_REACH) \
	    $(if $(SPARES_USED),--used $(SPARES_USED)) $(SPARE_ARGS)

check-spares-selftest:
	$(PYTHON_EXE) tests/layout/spares_selftest.py --out $(CHECKS_DIR)/spares_selftest $(SPARE_ARGS)
