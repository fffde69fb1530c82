# scan shift, reset, fifo-to-register and spare cell checks

CHECKS_DIR = $(BUILD)/checks
SCAN_NETLIST ?= $(PLACED).v

.PHONY: check-scan check-scan-routed check-reset-x check-latency check-spares check-spares-selftest \
        check-spef-compare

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

# the extraction comparison: a corner scaled through *C_UNIT reads as 1.12
# times every capacitance, and a capacitance line without its value stops it
SPEF_CASES := tests/cases/spef_compare
check-spef-compare:
	@mkdir -p $(CHECKS_DIR)
	python3 flow/spef_compare.py totals $(SPEF_CASES)/nominal.spef $(SPEF_CASES)/scaled.spef \
	    | grep -E '^all capacitance \(fF\) +8\.0 +9\.0 +1\.1200$$'
	python3 flow/spef_compare.py mix $(SPEF_CASES)/nominal.spef $(SPEF_CASES)/scaled.spef $(CHECKS_DIR)/mix.spef
	python3 flow/spef_compare.py totals $(CHECKS_DIR)/mix.spef $(SPEF_CASES)/scaled.spef \
	    | grep -E '^all capacitance \(fF\) +9\.0 +9\.0 +1\.0000$$'
	if python3 flow/spef_compare.py totals $(SPEF_CASES)/nominal.spef $(SPEF_CASES)/bad_cap.spef \
	    > $(CHECKS_DIR)/bad_cap.log 2>&1; then echo "bad_cap.spef was read"; exit 1; fi
	grep "can't read the line: 2 \*1:1 \*2:1$$" $(CHECKS_DIR)/bad_cap.log
