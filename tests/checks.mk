# scan shift, reset, fifo-to-register and spare cell checks

CHECKS_DIR = $(BUILD)/checks
SCAN_NETLIST ?= $(PLACED).v

.PHONY: check-scan check-scan-routed check-reset-x check-latency check-spares check-spares-selftest \
        check-spef-compare check-orders

check-scan:
	tools/scan_shift.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift

check-scan-routed:
	tools/scan_shift.sh $(ROUTED_NETLIST) $(CHECKS_DIR)/scan_shift_routed

check-reset-x:
	tools/reset_x.sh $(CHECKS_DIR)/reset_x

check-latency:
	tools/fifo_latency.sh $(CHECKS_DIR)/fifo_latency

# the order cases against their generator on A's, A1's and E's models, then
# the bench's orders run alone on A and on A1's, A2's and E's copies, with every
# case of tests/cases/tb_order_* passed in each
ORDERS_DIR = $(CHECKS_DIR)/orders
ORDERS_DESIGNS = a:design.json a1:$(A1_DESIGN) a2:$(A2_DESIGN) e:$(E_DESIGN)
ORDERS_ONLY = import json, sys; design = json.load(open(sys.argv[1])); \
    design["bench"]["plusargs"] = ["+test=orders"]; json.dump(design, sys.stdout, indent=2)

check-orders: e-source
	@rm -rf $(ORDERS_DIR) && mkdir -p $(ORDERS_DIR)/cases
	python3 tests/cases/tb_make_orders.py --a1-model $(A1_SRC)/model --e-model $(E_SRC)/model --out $(ORDERS_DIR)/cases
	@committed=$$(cd tests/cases && ls -d tb_order_*); made=$$(cd $(ORDERS_DIR)/cases && ls -d tb_order_*); \
	[ "$$committed" = "$$made" ] || { echo "order cases: committed $$committed, generated $$made"; exit 1; }; \
	for name in $$made; do diff -r tests/cases/$$name $(ORDERS_DIR)/cases/$$name || exit 1; done
	@cases=$$(ls -d tests/cases/tb_order_* | wc -l); [ "$$cases" -gt 0 ] || { echo "no tb_order_* cases"; exit 1; }; \
	failed=0; \
	for entry in $(ORDERS_DESIGNS); do \
	    name=$${entry%%:*}; \
	    python3 -c '$(ORDERS_ONLY)' $${entry#*:} > $(ORDERS_DIR)/$$name.json || exit 1; \
	    DESIGN_JSON=$(ORDERS_DIR)/$$name.json BENCH_TIME_LIMIT=120 tools/bench_poppy.sh $(ORDERS_DIR)/$$name \
	        | sed "s/^/$$name: /" || failed=1; \
	    log=$(ORDERS_DIR)/$$name/test=orders.log; \
	    grep -h "^ERROR\|^case tb_order_[a-z_]*: \(passed\|FAILED\)" $$log | sed "s/^/$$name: /" || true; \
	    passed=$$(grep -c "^case tb_order_[a-z_]*: passed" $$log || true); \
	    [ "$$passed" = "$$cases" ] || { echo "$$name: $$passed of $$cases order cases passed"; failed=1; }; \
	done; \
	[ "$$failed" = 0 ] && echo "orders: every case passed on A, A1, A2 and E" || { echo "orders: FAIL"; exit 1; }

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
