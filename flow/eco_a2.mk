# This file is not included by the Makefile and runs at commit e630ea1 (release 1.8).
# revision A2: a metal-only stepping of A1 that enables only the program
# bank that may be read

# the change list, made on revision A1's routed layout and committed
A2_CHANGE_LIST := eco/a2/change_list.txt
A2_PLAN := $(A2)/change_list.txt
A2_OUT := $(A2)/route/$(DESIGN)
A2_DEF := $(A2_OUT).def
A2_NETLIST_ROUTED := $(A2_OUT).v
A2_GDS := $(A2)/gds/$(DESIGN).gds
A2_CONFIG := signoff/$(DESIGN)_a2.toml
A2_SIGNOFF := build/signoff/a2
A2_SIGNOFF_SPEF := $(A2_SIGNOFF)/parasitics/slow_1p08V_125C.spef
A2_EQ_DIR := $(A2)/equivalence
A2_VIEWS := $(A2)/views
A2_MAX_CONGESTED_EDGES := 8
# revision A1's sign-off parasitics, for the timing before the change
A1_PARASITICS := $(A1_SIGNOFF)/parasitics
A1_SIGNOFF_SPEFS := $(A1_PARASITICS)/slow_1p08V_125C.spef $(A1_PARASITICS)/fast_1p32V_m40C.spef
BANK_ENABLE_PINS := u_fetch.u_bank0.g_512x64.u_macro/A_MEN u_fetch.u_bank1.g_512x64.u_macro/A_MEN

.PHONY: a2-plan eco-a2 gds-a2 eco-a2-report eco-a2-equivalence check-grid-a2 check-scan-a2 check-spares-a2 \
        mask-diff-a2 a2-checks signoff-a2

# a fresh mapping of the change onto A1's spares, compared with the committed list
a2-plan: $(A1_OUT).odb
	@mkdir -p $(A2)
	THREADS=4 STAGE_IN=$(A1_OUT).odb CHANGE_LIST=$(A2_PLAN) STEPPING=A2 BASE=A1 CELLS_OF=A USED_SPARES=$(A1_CHANGE_LIST) \
	    $(PNR) flow/eco_a2_plan.tcl > $(A2)/plan.log 2>&1 || { tail -20 $(A2)/plan.log; exit 1; }
	@sed -n '/spare cells used/,$$p' $(A2)/plan.log
	@diff $(A2_CHANGE_LIST) $(A2_PLAN) && echo "the committed change list matches revision A1's layout"

$(eval $(call stamp,eco_a2,$(A1_OUT).odb $(A2_CHANGE_LIST) $(A1_SIGNOFF_SPEFS) flow/eco_a1.tcl flow/spef_corner.py $(BACKEND_TCL) $(FUNC_SDC) $(SHIFT_SDC) $(LIBS) $(RCX_RULES),$(ROUTE_LAYERS) $(ROUTE_ADJUST) $(A2_MAX_CONGESTED_EDGES) $(BANK_ENABLE_PINS),$(A1_OUT).odb $(A1_SIGNOFF_SPEFS)))
$(eval $(call stamp,gds_a2,$(A2_DEF) flow/gds_merge.py $(LEFS) $(CELL_GDS) $(MACRO_GDS),$(DESIGN),$(A2_OUT).odb))
$(eval $(call stamp,views_a2,$(A2_OUT).odb $(A2_NETLIST_ROUTED) $(A2_GDS) $(VIEW_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/$(DESIGN).lef,$(DESIGN),$(A2_OUT).odb $(A2_GDS) $(VIEWS)/$(DESIGN).lef))

# the change on A1's routed database, by A1's ECO stage
eco-a2: $(A2_OUT).odb
$(A2_DEF) $(A2_NETLIST_ROUTED): $(A2_OUT).odb
$(A2_OUT).odb: $(BACKEND)/stamps/eco_a2.hash
	@mkdir -p $(@D)
	THREADS=4 PNR_HOOKS=$(PNR_HOOKS) STAGE_IN=$(A1_OUT).odb STAGE_OUT=$(A2_OUT) STAGE_REPORTS=$(@D)/reports \
	    CHANGE_LIST=$(A2_CHANGE_LIST) A_PARASITICS=$(A1_PARASITICS) WINDOW_NET= WATCH_PINS='$(BANK_ENABLE_PINS)' \
	    ECO_MAX_CONGESTED_EDGES=$(A2_MAX_CONGESTED_EDGES) \
	    $(PNR) flow/eco_a1.tcl > $(@D)/eco_a2.log 2>&1 || { tail -20 $(@D)/eco_a2.log; rm -f $@ $(A2_DEF) $(A2_NETLIST_ROUTED); exit 1; }
	@cat $(@D)/reports/frozen.rpt $(@D)/reports/timing_before.rpt $(@D)/reports/timing.rpt $(@D)/reports/change_paths.rpt

# GDS
gds-a2: $(A2_GDS)
$(A2_GDS): $(BACKEND)/stamps/gds_a2.hash
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $(A2_DEF) --top $(DESIGN) \
	    --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --out $@ > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }

# cells added, resized or moved against revision A: none may be
eco-a2-report: $(A2_OUT).odb
	$(PYTHON_EXE) flow/eco_cells.py --start $(ROUTED_DEF) --final $(A2_DEF) --lef $(LEFS) \
	    --share 0 --metal-only --hold $(HOLD_AREA_PCT) --list $(A2)/eco_cells.txt

# equivalence of the A2 netlist with the patched RTL
eco-a2-equivalence: $(A2_OUT).odb a2-synth
	@STAGE_SETTINGS='$(call settings,EQ_WALL)' flow/stage.sh $(STAMP)/eco_a2_equivalence.stamp \
	    $(A2_NETLIST_ROUTED) $(A2_SYNTH_DIR)/stages $(A2_SRC)/rtl $(EQ_JOB_FILES) -- \
	    sh -c '$(EQ_JOB_ENV) $(EQ_JOB) $(A2_EQ_DIR) $(A2_NETLIST_ROUTED) $(A2_SYNTH_DIR)/stages $$(python3 -c "import json; print(\" \".join(json.load(open(\"$(A2_DESIGN)\"))[\"files\"]))") > $(A2)/equivalence_job.log 2>&1 \
	        && cd $$(realpath $(A2_EQ_DIR)) && $(EQ_RUN) > run.log 2>&1 || { tail -5 run.log; exit 1; }'
	@tail -2 $$(realpath $(A2_EQ_DIR))/run.log

# the power grid's special wiring, unchanged from revision A
check-grid-a2: $(A2_OUT).odb
	$(PYTHON_EXE) tests/layout/frozen_grid.py $(ROUTED_DEF) $(A2_DEF)

# the scan shift through every chain, with every SRAM disabled while it shifts
check-scan-a2: $(A2_OUT).odb
	tools/scan_shift.sh $(A2_NETLIST_ROUTED) $(CHECKS_DIR)/scan_shift_a2

# the spares left after A1's and A2's changes are whole, tied and open
check-spares-a2: $(A2_OUT).odb
	awk '$$1 == "cut" && $$2 ~ /^spare_/ { print $$2 } $$1 == "join" && $$3 ~ /^spare_/ { print $$3 }' \
	    $(A1_CHANGE_LIST) $(A2_CHANGE_LIST) | sort -u > $(A2)/spares_used.txt
	$(MAKE) --no-print-directory check-spares ROUTED_DEF=$(A2_DEF) SPARES_USED=$(A2)/spares_used.txt

# the mask layers that differ from revision A's GDS, where Metal1 to Metal5
# and their vias alone may, and those that differ from A1's
mask-diff-a2: $(A2_GDS) $(FINAL_GDS) $(A1_GDS)
	$(PYTHON_EXE) flow/mask_diff.py $(FINAL_GDS) $(A2_GDS) --lyp $(KIT_LYP) --allow $(METAL_LAYERS) \
	    | tee $(A2)/mask_diff.rpt
	$(PYTHON_EXE) flow/mask_diff.py $(A1_GDS) $(A2_GDS) --lyp $(KIT_LYP) --allow $(METAL_LAYERS) \
	    | tee $(A2)/mask_diff_a1.rpt

# hold buffers, TopMetal2, SRAM input hold with 60 ps and clock-pin slew,
# as revision A's checks, on A2's views
a2-checks: $(A2_VIEWS)/$(DESIGN).lef
	$(PYTHON_EXE) tests/layout/hold_area.py $(A2_DEF) $(LEFS)
	$(PYTHON_EXE) tests/layout/no_topmetal2.py $(A2_GDS)
	ROUTED_DEF=$(A2_DEF) VIEWS=$(A2_VIEWS) SPEF=$(A2_VIEWS)/$(DESIGN)_fast.spef HOLD_UNCERTAINTY=0.06 \
	    QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit tests/layout/sram_hold.tcl
	ROUTED_DEF=$(A2_DEF) VIEWS=$(A2_VIEWS) QT_QPA_PLATFORM=offscreen \
	    $(PYTHON_EXE) tests/layout/clock_slew.py $(FUNC_SDC) $(SHIFT_SDC)

signoff-a2: a2-plan gds-a2 eco-a2-report eco-a2-equivalence check-grid-a2 check-scan-a2 check-spares-a2 check-reset-x-a2 \
            check-latency-a2 mask-diff-a2 a2-check-enable a2-checks
	signoff run $(A2_CONFIG) --out $(A2_SIGNOFF) $(SIGNOFF_FLAGS)

# hand-off views, with pins and outline as in revision A
views: $(A2_VIEWS)/$(DESIGN).lef
$(eval $(call views,$(A2_VIEWS),$(A2_OUT).odb,$(A2_NETLIST_ROUTED),$(A2_GDS),$(FUNC_SDC),$(SHIFT_SDC),views_a2,$(VIEWS)/$(DESIGN).lef))

# crossing bounds, SRAM clock leads and register skew, on A2's own sign-off parasitics
$(eval $(call stamp,timing_a2,$(A2_OUT).odb $(A2_SIGNOFF_SPEF) flow/handoff_timing.tcl flow/port_paths.tcl $(FUNC_SDC) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(FAST_LIB) $(MACRO_FAST_LIBS),$(DESIGN),$(A2_OUT).odb $(A2_SIGNOFF_SPEF)))
$(eval $(call timing_reports,$(A2_VIEWS),$(A2_OUT).odb,$(A2_SIGNOFF_SPEF),$(FUNC_SDC),timing_a2))
views timing-reports: $(A2_VIEWS)/register_skew.rpt

# setup, hold and transition at both banks' A_MEN on A2's sign-off
# parasitics, each corner in a session of its own
A2_PIN_REPORT := $(A2_VIEWS)/bank_enable_pins.rpt
$(A2_PIN_REPORT): $(BACKEND)/stamps/timing_a2.hash flow/pin_timing.tcl
	@mkdir -p $(@D)
	THREADS=4 PIN_CORNER=slow PIN_LIBS="$(SLOW_LIB) $(MACRO_SLOW_LIBS)" ROUTED_ODB=$(A2_OUT).odb PIN_SPEF=$(A2_SIGNOFF_SPEF) \
	    TIMING_SDC=$(FUNC_SDC) PIN_NAMES='$(BANK_ENABLE_PINS)' PIN_REPORT=$@.slow \
	    $(PNR) flow/pin_timing.tcl > $(@D)/bank_enable_pins_slow.log 2>&1 || { tail -5 $(@D)/bank_enable_pins_slow.log; exit 1; }
	THREADS=4 PIN_CORNER=fast PIN_LIBS="$(FAST_LIB) $(MACRO_FAST_LIBS)" ROUTED_ODB=$(A2_OUT).odb \
	    PIN_SPEF=$(A2_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	    TIMING_SDC=$(FUNC_SDC) PIN_NAMES='$(BANK_ENABLE_PINS)' PIN_REPORT=$@.fast \
	    $(PNR) flow/pin_timing.tcl > $(@D)/bank_enable_pins_fast.log 2>&1 || { tail -5 $(@D)/bank_enable_pins_fast.log; exit 1; }
	{ cat $@.slow; tail -n +2 $@.fast; } > $@
	@rm -f $@.slow $@.fast
	@cat $@
views timing-reports: $(A2_PIN_REPORT)
