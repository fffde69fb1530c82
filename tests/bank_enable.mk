# program bank enables of revision A2 at the macro pins, over the bench runs
# and the directed bank cases, and the check's self-test on copies with one
# enable term taken out each

A2_ENABLE := $(BUILD)/a2_enable

.PHONY: a2-check-enable a2-check-enable-selftest

a2-check-enable: a2-source
	DESIGN_JSON=$(A2_DESIGN) tools/bank_enable.sh $(A2_ENABLE)/check

a2-check-enable-selftest: a2-source
	DESIGN_JSON=$(A2_DESIGN) tools/bank_enable_selftest.sh $(A2_ENABLE)/selftest

# the bank crossing case of the program run against A2's copy with bank 0's
# next_pc term inverted, each crossing alone; its self-test takes a copy
# whose bank 0 is always enabled, which no crossing can show, and must fail
.PHONY: a2-check-crossings a2-check-crossings-selftest check-crossings-case

a2-check-crossings: a2-source
	DESIGN_JSON=$(A2_DESIGN) tools/crossings_fail.sh $(A2_ENABLE)/crossings

a2-check-crossings-selftest: a2-source
	@if DESIGN_JSON=$(A2_DESIGN) CROSSINGS_MUTANT=bank0_always_on tools/crossings_fail.sh \
	        $(A2_ENABLE)/crossings_selftest > $(A2_ENABLE)/crossings_selftest.log 2>&1; then \
	    cat $(A2_ENABLE)/crossings_selftest.log; echo "crossing self-test: FAIL, a copy that no crossing shows passed"; exit 1; \
	fi
	@tail -1 $(A2_ENABLE)/crossings_selftest.log
	@grep -q "on the mutant passed$$" $(A2_ENABLE)/crossings_selftest.log \
	    || { echo "crossing self-test: FAIL, the check stopped for another reason"; exit 1; }
	@echo "crossing self-test: PASS, the check fails on a copy that reads bank 0 in every cycle"

# the committed crossing case against its generator's output
check-crossings-case: a1-source
	@rm -rf $(A2_ENABLE)/crossings_case && mkdir -p $(A2_ENABLE)
	python3 tests/cases/tb_make_crossings.py --out $(A2_ENABLE)/crossings_case
	diff -r tests/cases/tb_crossings $(A2_ENABLE)/crossings_case
	@echo "crossing case: the committed files equal the generator's"
