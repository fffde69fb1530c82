# revision E's function on E's patched copy: the model's own tests, the
# bench, the committed cases against their generators, the program bank
# enable check and the crossing check, each check with its self-test

E_CHECKS_DIR = $(E)/checks
E_CASES ?= tests/cases
E_ENABLE_MUTANTS := tests/cases/tb_e_enable_mutants
E_ENABLE_ENV = DESIGN_JSON=$(E_DESIGN) BANK_ENABLE_CASE=tb_e_banks BANK_ENABLE_MACRO=g_1024x64
E_CROSSINGS_ENV = DESIGN_JSON=$(E_DESIGN) CROSSINGS_GENERATOR=tests/cases/tb_make_e.py CROSSINGS_CASE=tb_e_crossings \
    CROSSINGS_MUTANTS=$(E_ENABLE_MUTANTS) \
    CROSSINGS_PLAN="sequential:bank1_next_pc_inverted loopback:bank0_next_pc_inverted wrap:bank0_next_pc_inverted"

.PHONY: e-check-model e-bench check-e-cases e-check-enable e-check-enable-selftest e-check-crossings \
        e-check-crossings-selftest

# the model's self-tests on E's copy, beside the checkout's assembler and cases
e-check-model: e-source
	@rm -rf $(E_CHECKS_DIR)/model && mkdir -p $(E_CHECKS_DIR)/model
	cp -r $(E_SRC)/model $(E_CHECKS_DIR)/model/model
	ln -s $(CURDIR)/fw $(CURDIR)/tests $(E_CHECKS_DIR)/model/
	python3 $(E_CHECKS_DIR)/model/model/test_model.py | tail -1
	python3 $(E_CHECKS_DIR)/model/model/test_core.py | tail -1

# every run of E's design description, E's cases within the program run
e-bench: e-source
	DESIGN_JSON=$(E_DESIGN) tools/bench_poppy.sh $(E_CHECKS_DIR)/bench

# the committed cases against the output of their generators on E's model
check-e-cases: e-source
	@rm -rf $(E_CHECKS_DIR)/cases && mkdir -p $(E_CHECKS_DIR)/cases
	python3 tests/cases/tb_make_e.py --out $(E_CHECKS_DIR)/cases
	python3 tests/cases/tb_make_e_banks.py --out $(E_CHECKS_DIR)/cases/tb_e_banks
	@committed=$$(cd $(E_CASES) && ls -d tb_e_* | grep -vx $(notdir $(E_ENABLE_MUTANTS))); \
	made=$$(cd $(E_CHECKS_DIR)/cases && ls -d tb_e_*); \
	[ "$$committed" = "$$made" ] || { echo "E's cases: committed $$committed, generated $$made"; exit 1; }; \
	for name in $$made; do diff -r $(E_CASES)/$$name $(E_CHECKS_DIR)/cases/$$name || exit 1; done
	@echo "E's cases: the committed files equal the generators'"

# program bank enables at the macro pins over E's bench and the directed case
e-check-enable: e-source
	$(E_ENABLE_ENV) tools/bank_enable.sh $(E_CHECKS_DIR)/bank_enable

e-check-enable-selftest: e-source
	$(E_ENABLE_ENV) BANK_ENABLE_MUTANTS=$(E_ENABLE_MUTANTS) \
	    tools/bank_enable_selftest.sh $(E_CHECKS_DIR)/bank_enable_selftest

# each clean crossing of tb_e_crossings alone against the enable term that it
# needs inverted; the self-test's copy reads both banks in every cycle, so
# no crossing can show, and the check must fail on it
e-check-crossings: e-source
	$(E_CROSSINGS_ENV) tools/crossings_fail.sh $(E_CHECKS_DIR)/crossings

e-check-crossings-selftest: e-source
	@mkdir -p $(E_CHECKS_DIR)
	@if $(E_CROSSINGS_ENV) CROSSINGS_MUTANT=banks_always_on tools/crossings_fail.sh \
	        $(E_CHECKS_DIR)/crossings_selftest > $(E_CHECKS_DIR)/crossings_selftest.log 2>&1; then \
	    cat $(E_CHECKS_DIR)/crossings_selftest.log; \
	    echo "crossing self-test: FAIL, a copy that no crossing shows passed"; exit 1; \
	fi
	@tail -1 $(E_CHECKS_DIR)/crossings_selftest.log
	@grep -q "on the mutant passed$$" $(E_CHECKS_DIR)/crossings_selftest.log \
	    || { echo "crossing self-test: FAIL, the check stopped for another reason"; exit 1; }
	@echo "crossing self-test: PASS, the check fails on a copy that reads both banks in every cycle"
