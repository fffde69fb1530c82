.DEFAULT_GOAL := place

include tools/tools.mk
include flow/settings.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
REPORTS := $(FLOW_DIR)/reports
LOGS := $(FLOW_DIR)/logs
EQ_DIR := $(BUILD)/equivalence
STAMP := $(BUILD)/stamps

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
PLACED := $(FLOW_DIR)/6_place
CONFIG := signoff/$(DESIGN).toml

include flow/backend.mk
include tests/checks.mk
include tests/bank_enable.mk
include tests/rev_e.mk
include flow/sources.mk
include flow/eco_b.mk
include flow/rev_c.mk
include flow/rev_d.mk
include flow/eco_e.mk
include flow/rev_e.mk
include flow/revisions.mk

COMMON := DESIGN THREADS TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIB FAST_LIB MACRO_SLOW_LIBS MACRO_FAST_LIBS RC_TCL PNR_DONT_USE
settings = $(foreach name,$(COMMON) $(1),$(name)=$($(name)))
# files that the constraints read in turn, when they are those of another revision
CONSTRAINT_SOURCES ?=
LAYOUT_SCRIPTS := flow/open.tcl flow/rc.tcl $(FUNC_SDC) $(CONSTRAINT_SOURCES)

.PHONY: ci ci-model ci-bench ci-bench-a1 synth floorplan scan-swap grid global-place scan-stitch place floorplan-route place-route \
        check-floorplan check-floorplan-run early equivalence image ci signoff layouts check-base release versions

# synthesis
synth:
	@STAGE_SETTINGS='$(call settings,SYNTH_SDC SYNTH_DONT_USE)' flow/stage.sh $(STAMP)/synth.stamp \
	    design.json $(RTL) tools/synth.tcl $(SYNTH_SDC) $(CONSTRAINT_SOURCES) -- \
	    sh -c 'mkdir -p $(SYNTH_DIR) && $(SYNTH) $(SYNTH_DIR) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }'
	@$(call SYNTH_SUMMARY,$(SYNTH_DIR)/synth.log)

# layout stages: each reads the last one's database and writes its own
define stage
$(1): $(2)
	@mkdir -p $(LOGS) $(REPORTS)
	@STAGE_SETTINGS='$$(call settings,$(5))' flow/stage.sh $(STAMP)/$(1).stamp $(3) flow/$(4).tcl $(7) $(LAYOUT_SCRIPTS) -- \
	    sh -c 'STAGE_IN=$(3) STAGE_NETLIST=$(3) STAGE_OUT=$(FLOW_DIR)/$(6).odb STAGE_REPORTS=$(REPORTS) \
	        $(PNR) flow/$(4).tcl > $(LOGS)/$(6).log 2>&1 || { tail -30 $(LOGS)/$(6).log; exit 1; }'
endef

$(eval $(call stage,floorplan,synth,$(NETLIST),floorplan,DIE_WIDTH DIE_HEIGHT KEEPOUT MACRO_HALO MACRO_PLAN PINS_IN PINS_COEF PINS_HDR PINS_SOUTH SIGNAL_LAYERS TRACK_X_PITCH TRACK_Y_PITCH PIN_MIN_DISTANCE PIN_PLACEMENT TM1_OFFSET TM1_PITCH,1_floorplan,$(PIN_PLACEMENT)))
$(eval $(call stage,scan-swap,floorplan,$(FLOW_DIR)/1_floorplan.odb,scan_swap,SCAN_CELL,2_scan_swap))
$(eval $(call stage,grid,scan-swap,$(FLOW_DIR)/2_scan_swap.odb,grid,KEEPOUT RAIL_WIDTH TM1_WIDTH TM1_PITCH TM1_OFFSET M5_SRAM_WIDTH M5_SRAM_PITCH TM1_GAP,3_grid))
$(eval $(call stage,global-place,grid,$(FLOW_DIR)/3_grid.odb,global_place,PLACE_DENSITY PLACE_OVERFLOW CORNER_REACH CORNER_DENSITY CORNER_BOX FANOUT_LIMIT SPARE_CELLS SPARE_TIE SPARE_REACH SPARE_PITCH SPARE_DENSE SPARE_CLEARANCE KEEPOUT MACRO_HALO DIE_WIDTH DIE_HEIGHT,4_global_place,flow/spares.tcl))
$(eval $(call stage,scan-stitch,global-place,$(FLOW_DIR)/4_global_place.odb,scan_stitch,SCAN_CELL SCAN_GATE SCAN_BUFFER SCAN_CHAINS DIE_WIDTH FANOUT_LIMIT,5_scan_stitch))
$(eval $(call stage,place,scan-stitch,$(FLOW_DIR)/5_scan_stitch.odb,place,DPL_MAX_DISPLACEMENT KEEP_MACRO_NETS,6_place))

# global routes: macros and pins alone (the floorplan check), and the placed design
define route_check
$(1): $(2)
	@mkdir -p $(LOGS) $(REPORTS)
	@STAGE_SETTINGS='$$(call settings,ROUTE_ADJUST SIGNAL_LAYERS)' flow/stage.sh $(STAMP)/$(1).stamp $(3) flow/route_check.tcl $(LAYOUT_SCRIPTS) -- \
	    sh -c 'STAGE_IN=$(3) STAGE_REPORTS=$(REPORTS) ROUTE_CHECK_STRIP=$(4) ROUTE_CHECK_NAME=$(5) \
	        $(PNR) flow/route_check.tcl > $(LOGS)/$(5)_route.log 2>&1 || { tail -30 $(LOGS)/$(5)_route.log; exit 1; }'
	@sed -n '/Final congestion report/,/^Total/p' $(LOGS)/$(5)_route.log | tee $(REPORTS)/$(5)_overflow.rpt
endef

$(eval $(call route_check,floorplan-route,grid,$(FLOW_DIR)/3_grid.odb,1,floorplan))
$(eval $(call route_check,place-route,place,$(PLACED).odb,0,placed))

# the project's own floorplan and scan check
check-floorplan: place
	@CHECK_DEF=$(PLACED).def openroad -exit -no_splash -threads $(THREADS) flow/check_floorplan.tcl 2>&1 \
	    | grep -v '^\[INFO ODB' | tee $(REPORTS)/check_floorplan.rpt

# the same check with the calling make's settings, into CHECK_REPORT, for
# the check's own test
CHECK_REPORT ?= $(REPORTS)/check_floorplan_trial.rpt
check-floorplan-run: place
	@CHECK_DEF=$(PLACED).def openroad -exit -no_splash -threads $(THREADS) flow/check_floorplan.tcl > $(CHECK_REPORT) 2>&1

# picture of the placed layout
image: place
	@CHECK_DEF=$(PLACED).def IMAGE=$(BUILD)/jambolan_vld_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/image.tcl > $(LOGS)/image.log 2>&1

# constraints before routing
early: place
	signoff run $(CONFIG) --early $(PLACED).def

# equivalence of the last netlist with the RTL
equivalence: place
	@STAGE_SETTINGS='$(call settings,EQ_WALL)' flow/stage.sh $(STAMP)/equivalence.stamp \
	    $(PLACED).v $(SYNTH_DIR)/stages $(RTL) $(EQ_JOB_FILES) -- \
	    sh -c '$(EQ_JOB_ENV) $(EQ_JOB) $(EQ_DIR) $(PLACED).v $(SYNTH_DIR)/stages $(RTL) > $(LOGS)/equivalence_job.log 2>&1 \
	        && cd $$(realpath $(EQ_DIR)) && $(EQ_RUN) > run.log 2>&1 || { tail -5 run.log; exit 1; }'
	@tail -2 $$(realpath $(EQ_DIR))/run.log

CI_STEPS := ci-model ci-bench ci-bench-a1 check-latency place floorplan-route place-route equivalence early check-floorplan \
            check-scan check-reset-x check-spares-selftest check-spef-compare c-place c-check-floorplan \
            d-place d-check-floorplan d-check-floorplan-selftest a2-check-enable a2-check-enable-selftest \
            check-crossings-case a2-check-crossings a2-check-crossings-selftest \
            e-check-model check-e-cases e-bench e-check-enable e-check-enable-selftest e-check-crossings \
            e-check-crossings-selftest e-place e-check-floorplan e-check-floorplan-selftest e-early e-equivalence \
            check-orders

# what continuous integration runs: every step, then one summary line
ci: tool-check
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 model/test_model.py
	python3 model/test_core.py

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# revision A1's patched RTL and bench
ci-bench-a1: a1-source
	signoff run $(A1_CONFIG) --only design,bench --out $(BUILD)/signoff/ci_a1

# entry targets of each revision
#   A           synth place cts route gds checks views signoff
#   A1, A2      NAME-place NAME-cts NAME-route NAME-gds NAME-checks NAME-views signoff-NAME
#   C, D, E     NAME-place NAME-cts NAME-route NAME-eco NAME-gds NAME-checks signoff-NAME
#   C1, D1      NAME-place NAME-cts NAME-route NAME-eco NAME-gds NAME-checks NAME-views signoff-NAME
#   B, B1       eco-NAME gds-NAME (NAME-eco NAME-gds) eco-NAME-report signoff-NAME
#   every one   check-base-NAME (check-base for A), and views for all ten

SIGNOFF_FLAGS ?=
# Revision A, then A1, A2 and B, whose ECO reads A1's sign-off parasitics,
# then C, D, C1 and D1, then B1 on A2's sign-off parasitics, then E.
# A revision that fails does not stop the later ones, so that one run judges
# them all; the target fails at the end if any did.
signoff: gds power-sources checks check-spares check-scan-routed check-reset-x check-latency
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)
	@failed=""; \
	for revision in a1 a2 b c d c1 d1 b1 e; do \
	    $(MAKE) --no-print-directory signoff-$$revision || failed="$$failed $$revision"; \
	done; \
	[ -z "$$failed" ] || { echo "sign-off failed for revisions:$$failed"; exit 1; }

# every final database and GDS that needs no sign-off first, for make -j4
layouts: gds a1-gds a2-gds c-gds c1-gds d-gds d1-gds e-gds

# revision A's routed layout against the digest recorded at its base sign-off
BASE_DIGEST := runs/revision_a.sha256
check-base: $(ROUTED_ODB)
	sha256sum --check $(BASE_DIGEST)

# the layouts four at a time, then the ten revisions under the release bars,
# their digests and their views
# A release compares its figures with runs/signoff.csv and cannot write it,
# so the figures are recorded by an ordinary sign-off of the same layout first.
release:
	@failed=""; \
	$(MAKE) --no-print-directory -j4 -k layouts || failed="$$failed layouts"; \
	$(MAKE) --no-print-directory check-base || exit 1; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || failed="$$failed signoff"; \
	for step in check-base-a1 check-base-a2 check-base-b check-base-c check-base-d check-base-c1 check-base-d1 \
	            check-base-b1 check-base-e views; do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	[ -z "$$failed" ] || { echo "release failed in:$$failed"; exit 1; }

versions:
	@$(TOOL_VERSIONS)
