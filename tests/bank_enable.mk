# program bank enables of revision A2 at the macro pins, over the bench runs
# and the directed bank cases, and the check's self-test on copies with one
# enable term taken out each

A2_ENABLE := $(BUILD)/a2_enable

.PHONY: a2-check-enable a2-check-enable-selftest

a2-check-enable: a2-source
	DESIGN_JSON=$(A2_DESIGN) tools/bank_enable.sh $(A2_ENABLE)/check

a2-check-enable-selftest: a2-source
	DESIGN_JSON=$(A2_DESIGN) tools/bank_enable_selftest.sh $(A2_ENABLE)/selftest
