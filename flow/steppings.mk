# This file is not included by the Makefile and runs at commit e630ea1 (release 1.8).
# the steppings B1, C1 and D1: revision A2's program-bank enable made in
# metal on the spares of B's, C's and D's routed databases. Each adds,
# removes, resizes and moves no cell, and its function is A2's patched copy.
#
# Each stepping NAME is described by these variables, then built by the
# template below:
#   NAME_BASE          the base revision's name (B, C, D)
#   NAME_CELLS_OF      the revision whose cells the base's enable gate is
#   NAME_BASE_OUT      the base's routed database, without extension
#   NAME_BASE_GDS      the base's GDS
#   NAME_BASE_SIGNOFF  the base's sign-off folder, whose parasitics the change reads
#   NAME_BASE_USED     change lists whose spares the base already uses
#   NAME_BASE_LEF      the base's hand-off LEF, which the stepping's must equal
#   NAME_FUNC_SDC, NAME_SHIFT_SDC   the base's constraints
#   NAME_POWER_SOURCES the IR-drop feed points rebuilt from the stepping's DEF, or empty
#   NAME_SKEW_CHECK    1 where the base's sign-off checks register skew (C and D)
# A stepping whose enable paths failed on the nearest-spare mapping names
# other spares in eco/NAME/spare_choices.txt, which the plan reads.

B1_BASE := B
B1_CELLS_OF := A
B1_BASE_OUT := $(ECO_B_OUT)
B1_BASE_GDS := $(ECO_B_GDS)
B1_BASE_SIGNOFF := build/signoff/b
B1_BASE_USED := $(A1_CHANGE_LIST)
B1_BASE_LEF := $(ECO_B_VIEWS)/$(DESIGN).lef
B1_FUNC_SDC := constraints/func_b.sdc
B1_SHIFT_SDC := constraints/shift_b.sdc
B1_POWER_SOURCES :=
B1_SKEW_CHECK :=

C1_BASE := C
C1_CELLS_OF := C
C1_BASE_OUT := $(C_FINAL)
C1_BASE_GDS := $(C_GDS)
C1_BASE_SIGNOFF := $(C_SIGNOFF)
C1_BASE_USED :=
C1_BASE_LEF := $(C_VIEWS)/$(DESIGN).lef
C1_FUNC_SDC := $(C_FUNC_SDC)
C1_SHIFT_SDC := $(C_SHIFT_SDC)
C1_POWER_SOURCES := build/c1/power_sources.toml
C1_SKEW_CHECK := 1

D1_BASE := D
D1_CELLS_OF := D
D1_BASE_OUT := $(D_FINAL)
D1_BASE_GDS := $(D_GDS)
D1_BASE_SIGNOFF := $(D_SIGNOFF)
D1_BASE_USED :=
D1_BASE_LEF := $(D_VIEWS)/$(DESIGN).lef
D1_FUNC_SDC := $(FUNC_SDC)
D1_SHIFT_SDC := $(SHIFT_SDC)
D1_POWER_SOURCES := build/d1/power_sources.toml
D1_SKEW_CHECK := 1

STEPPINGS := b1 c1 d1
STEPPING_MAX_CONGESTED_EDGES := 8
# the SRAM input hold check runs at 60 ps for every stepping, as for its base
STEPPING_SRAM_HOLD := 0.06
STEPPING_MAX_REGISTER_SKEW := 0.15

# $(1): the stepping's name in lower case, $(2) in upper case
define stepping
$(2)_DIR := build/$(1)
$(2)_CHANGE_LIST := eco/$(1)/change_list.txt
$(2)_OUT := build/$(1)/route/$(DESIGN)
$(2)_GDS := build/$(1)/gds/$(DESIGN).gds
$(2)_CONFIG := signoff/$(DESIGN)_$(1).toml
$(2)_SIGNOFF := build/signoff/$(1)
$(2)_SIGNOFF_SPEF := build/signoff/$(1)/parasitics/slow_1p08V_125C.spef
$(2)_VIEWS := build/$(1)/views
$(2)_BASE_SPEFS := $$($(2)_BASE_SIGNOFF)/parasitics/slow_1p08V_125C.spef $$($(2)_BASE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

.PHONY: $(1)-plan eco-$(1) gds-$(1) eco-$(1)-report eco-$(1)-equivalence check-grid-$(1) check-scan-$(1) \
        check-spares-$(1) mask-diff-$(1) $(1)-checks $(1)-check-skew signoff-$(1)

# a fresh mapping of A2's change onto the base's free spares, compared with the committed list
$(1)-plan: $$($(2)_BASE_OUT).odb $$(wildcard eco/$(1)/spare_choices.txt)
	@mkdir -p build/$(1)
	THREADS=4 STAGE_IN=$$($(2)_BASE_OUT).odb CHANGE_LIST=build/$(1)/change_list.txt STEPPING=$(2) \
	    BASE=$$($(2)_BASE) CELLS_OF=$$($(2)_CELLS_OF) USED_SPARES="$$($(2)_BASE_USED)" DISTANCE_TABLE=1 \
	    SPARE_CHOICES=$$(wildcard eco/$(1)/spare_choices.txt) \
	    FUNC_SDC=$$($(2)_FUNC_SDC) $(PNR) flow/eco_a2_plan.tcl > build/$(1)/plan.log 2>&1 || { tail -20 build/$(1)/plan.log; exit 1; }
	@sed -n '/^enable gate/,/^running term/p' build/$(1)/plan.log
	@diff $$($(2)_CHANGE_LIST) build/$(1)/change_list.txt && echo "the committed change list matches revision $$($(2)_BASE)'s layout"

$$(eval $$(call stamp,eco_$(1),$$($(2)_BASE_OUT).odb $$($(2)_CHANGE_LIST) $$($(2)_BASE_SPEFS) flow/eco_a1.tcl flow/spef_corner.py $(BACKEND_TCL) $$($(2)_FUNC_SDC) $$($(2)_SHIFT_SDC) $(FUNC_SDC) $(SHIFT_SDC) $(LIBS) $(RCX_RULES),$(ROUTE_LAYERS) $(ROUTE_ADJUST) $(STEPPING_MAX_CONGESTED_EDGES) $(BANK_ENABLE_PINS),$$($(2)_BASE_OUT).odb $$($(2)_BASE_SPEFS)))
$$(eval $$(call stamp,gds_$(1),$$($(2)_OUT).def flow/gds_merge.py $(LEFS) $(CELL_GDS) $(MACRO_GDS),$(DESIGN),$$($(2)_OUT).odb))
$$(eval $$(call stamp,views_$(1),$$($(2)_OUT).odb $$($(2)_OUT).v $$($(2)_GDS) $(VIEW_INPUTS) $$($(2)_FUNC_SDC) $$($(2)_SHIFT_SDC) $(FUNC_SDC) $(SHIFT_SDC) $$($(2)_BASE_LEF),$(DESIGN),$$($(2)_OUT).odb $$($(2)_GDS) $$($(2)_BASE_LEF)))

# the change on the base's routed database, by A1's ECO stage, with the
# base's sign-off parasitics for the timing before it
eco-$(1): $$($(2)_OUT).odb
$$($(2)_OUT).def $$($(2)_OUT).v: $$($(2)_OUT).odb
$$($(2)_OUT).odb: $(BACKEND)/stamps/eco_$(1).hash
	@mkdir -p $$(@D)
	THREADS=4 PNR_HOOKS=$(PNR_HOOKS) STAGE_IN=$$($(2)_BASE_OUT).odb STAGE_OUT=$$($(2)_OUT) STAGE_REPORTS=$$(@D)/reports \
	    FUNC_SDC=$$($(2)_FUNC_SDC) SHIFT_SDC=$$($(2)_SHIFT_SDC) CHANGE_LIST=$$($(2)_CHANGE_LIST) \
	    A_PARASITICS=$$($(2)_BASE_SIGNOFF)/parasitics WINDOW_NET= WATCH_PINS='$(BANK_ENABLE_PINS)' \
	    ECO_MAX_CONGESTED_EDGES=$(STEPPING_MAX_CONGESTED_EDGES) \
	    $(PNR) flow/eco_a1.tcl > $$(@D)/eco_$(1).log 2>&1 || { tail -20 $$(@D)/eco_$(1).log; rm -f $$@ $$($(2)_OUT).def $$($(2)_OUT).v; exit 1; }
	@cat $$(@D)/reports/frozen.rpt $$(@D)/reports/timing_before.rpt $$(@D)/reports/timing.rpt $$(@D)/reports/change_paths.rpt

gds-$(1): $$($(2)_GDS)
$$($(2)_GDS): $(BACKEND)/stamps/gds_$(1).hash
	@mkdir -p $$(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $$($(2)_OUT).def --top $(DESIGN) \
	    --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --out $$@ > $$(@D)/gds.log 2>&1 || { cat $$(@D)/gds.log; rm -f $$@; exit 1; }

# cells added, resized or moved against the base: none may be
eco-$(1)-report: $$($(2)_OUT).odb
	$(PYTHON_EXE) flow/eco_cells.py --start $$($(2)_BASE_OUT).def --final $$($(2)_OUT).def --lef $(LEFS) \
	    --share 0 --metal-only --hold $(HOLD_AREA_PCT) --list build/$(1)/eco_cells.txt

# equivalence of the routed netlist with A2's patched copy
eco-$(1)-equivalence: $$($(2)_OUT).odb a2-synth
	@STAGE_SETTINGS='$$(call settings,EQ_WALL)' flow/stage.sh $(STAMP)/eco_$(1)_equivalence.stamp \
	    $$($(2)_OUT).v $(A2_SYNTH_DIR)/stages $(A2_SRC)/rtl $(EQ_JOB_FILES) -- \
	    sh -c '$(EQ_JOB_ENV) $(EQ_JOB) build/$(1)/equivalence $$($(2)_OUT).v $(A2_SYNTH_DIR)/stages $$$$(python3 -c "import json; print(\" \".join(json.load(open(\"$(A2_DESIGN)\"))[\"files\"]))") > build/$(1)/equivalence_job.log 2>&1 \
	        && cd $$$$(realpath build/$(1)/equivalence) && $(EQ_RUN) > run.log 2>&1 || { tail -5 run.log; exit 1; }'
	@tail -2 $$$$(realpath build/$(1)/equivalence)/run.log

# the power grid's special wiring, unchanged from the base
check-grid-$(1): $$($(2)_OUT).odb
	$(PYTHON_EXE) tests/layout/frozen_grid.py $$($(2)_BASE_OUT).def $$($(2)_OUT).def

# the scan shift through every chain, with every SRAM disabled while it shifts
check-scan-$(1): $$($(2)_OUT).odb
	tools/scan_shift.sh $$($(2)_OUT).v build/$(1)/checks/scan_shift

# the spares left after the base's changes and this one are whole, tied and
# open, and still cover the core within the spare reach
check-spares-$(1): $$($(2)_OUT).odb
	@mkdir -p build/$(1)
	awk '$$$$1 == "cut" && $$$$2 ~ /^spare_/ { print $$$$2 } $$$$1 == "join" && $$$$3 ~ /^spare_/ { print $$$$3 }' \
	    $$($(2)_BASE_USED) $$($(2)_CHANGE_LIST) | sort -u > build/$(1)/spares_used.txt
	$(MAKE) --no-print-directory check-spares ROUTED_DEF=$$($(2)_OUT).def SPARES_USED=build/$(1)/spares_used.txt

# the mask layers that differ from the base's GDS, where Metal1 to Metal5
# and their vias alone may
mask-diff-$(1): $$($(2)_GDS) $$($(2)_BASE_GDS)
	$(PYTHON_EXE) flow/mask_diff.py $$($(2)_BASE_GDS) $$($(2)_GDS) --lyp $(KIT_LYP) --allow $(METAL_LAYERS) \
	    | tee build/$(1)/mask_diff.rpt

# A2's layout checks: hold buffers, TopMetal2, SRAM input hold and clock-pin slew
$(1)-checks: $$($(2)_VIEWS)/$(DESIGN).lef
	$(PYTHON_EXE) tests/layout/hold_area.py $$($(2)_OUT).def $(LEFS)
	$(PYTHON_EXE) tests/layout/no_topmetal2.py $$($(2)_GDS)
	ROUTED_DEF=$$($(2)_OUT).def VIEWS=$$($(2)_VIEWS) FUNC_SDC=$$($(2)_FUNC_SDC) SPEF=$$($(2)_VIEWS)/$(DESIGN)_fast.spef \
	    HOLD_UNCERTAINTY=$(STEPPING_SRAM_HOLD) QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit tests/layout/sram_hold.tcl
	ROUTED_DEF=$$($(2)_OUT).def VIEWS=$$($(2)_VIEWS) QT_QPA_PLATFORM=offscreen \
	    $(PYTHON_EXE) tests/layout/clock_slew.py $$($(2)_FUNC_SDC) $$($(2)_SHIFT_SDC)

# hand-off views, whose LEF must equal the base's but for antenna areas
views: $$($(2)_VIEWS)/$(DESIGN).lef
$$(eval $$(call views,$$($(2)_VIEWS),$$($(2)_OUT).odb,$$($(2)_OUT).v,$$($(2)_GDS),$$($(2)_FUNC_SDC),$$($(2)_SHIFT_SDC),views_$(1),$$($(2)_BASE_LEF)))

# crossing bounds, SRAM clock leads, register skew and port paths on the stepping's own sign-off parasitics
$$(eval $$(call stamp,timing_$(1),$$($(2)_OUT).odb $$($(2)_SIGNOFF_SPEF) flow/handoff_timing.tcl flow/port_paths.tcl flow/pin_timing.tcl $$($(2)_FUNC_SDC) $(FUNC_SDC) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(FAST_LIB) $(MACRO_FAST_LIBS),$(DESIGN),$$($(2)_OUT).odb $$($(2)_SIGNOFF_SPEF)))
$$(eval $$(call timing_reports,$$($(2)_VIEWS),$$($(2)_OUT).odb,$$($(2)_SIGNOFF_SPEF),$$($(2)_FUNC_SDC),timing_$(1)))
views timing-reports: $$($(2)_VIEWS)/register_skew.rpt

# setup, hold and transition at both banks' A_MEN on the stepping's sign-off
# parasitics, each corner in a session of its own
$$($(2)_VIEWS)/bank_enable_pins.rpt: $(BACKEND)/stamps/timing_$(1).hash
	@mkdir -p $$(@D)
	THREADS=4 PIN_CORNER=slow PIN_LIBS="$(SLOW_LIB) $(MACRO_SLOW_LIBS)" ROUTED_ODB=$$($(2)_OUT).odb PIN_SPEF=$$($(2)_SIGNOFF_SPEF) \
	    TIMING_SDC=$$($(2)_FUNC_SDC) PIN_NAMES='$(BANK_ENABLE_PINS)' PIN_REPORT=$$@.slow \
	    $(PNR) flow/pin_timing.tcl > $$(@D)/bank_enable_pins_slow.log 2>&1 || { tail -5 $$(@D)/bank_enable_pins_slow.log; exit 1; }
	THREADS=4 PIN_CORNER=fast PIN_LIBS="$(FAST_LIB) $(MACRO_FAST_LIBS)" ROUTED_ODB=$$($(2)_OUT).odb \
	    PIN_SPEF=$$($(2)_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	    TIMING_SDC=$$($(2)_FUNC_SDC) PIN_NAMES='$(BANK_ENABLE_PINS)' PIN_REPORT=$$@.fast \
	    $(PNR) flow/pin_timing.tcl > $$(@D)/bank_enable_pins_fast.log 2>&1 || { tail -5 $$(@D)/bank_enable_pins_fast.log; exit 1; }
	{ cat $$@.slow; tail -n +2 $$@.fast; } > $$@
	@rm -f $$@.slow $$@.fast
	@cat $$@
views timing-reports: $$($(2)_VIEWS)/bank_enable_pins.rpt

# register skew on clk_core against the specification's 0.15 ns; register
# skew cannot move in metal, so a base's miss stays listed for its stepping
$(1)-check-skew: $$($(2)_VIEWS)/register_skew.rpt
	@status=0; \
	awk -v limit=$(STEPPING_MAX_REGISTER_SKEW) '$$$$1 == "clk_core" { found = 1; spread = $$$$5 } \
	    END { if (!found) { print "no clk_core line in $$<"; exit 2 } \
	          printf "clk_core register skew %.3f ns, at most %.3f\n", spread, limit; exit (spread > limit) }' $$< || status=$$$$?; \
	if [ $$$$status -eq 1 ] && grep -q '^$(1)-register-skew ' signoff/pending 2>/dev/null; then \
	    echo "missed, and listed in signoff/pending: $$$$(grep '^$(1)-register-skew ' signoff/pending)"; \
	else exit $$$$status; fi

signoff-$(1): a2-synth $(1)-plan gds-$(1) eco-$(1)-report eco-$(1)-equivalence check-grid-$(1) check-scan-$(1) check-spares-$(1) \
              mask-diff-$(1) $(1)-checks $$($(2)_POWER_SOURCES)
	signoff run $$($(2)_CONFIG) --out $$($(2)_SIGNOFF) $$(SIGNOFF_FLAGS)
	$(if $($(2)_SKEW_CHECK),$(MAKE) --no-print-directory $(1)-check-skew)
endef

ifeq ($(C_STAGES)$(D_STAGES),)
$(foreach s,$(STEPPINGS),$(eval $(call stepping,$(s),$(shell echo $(s) | tr a-z A-Z))))


# IR-drop feed points from C1's and D1's DEFs, which sign-off compares with
# their bases' committed files
$(C1_POWER_SOURCES): $(C1_OUT).def flow/power_sources.py
	python3 flow/power_sources.py $(C1_OUT).def $@
$(D1_POWER_SOURCES): $(D1_OUT).def flow/power_sources.py
	python3 flow/power_sources.py $(D1_OUT).def $@

# the change lists of all three, against their bases' layouts
.PHONY: steppings-plan signoff-steppings
steppings-plan: $(addsuffix -plan,$(STEPPINGS))
endif

# the planning script's self-test on B's routed database: it must stop on a
# copy whose bank enable is not blocked by scan_en, on a spare that the base
# uses but USED_SPARES leaves out, and on a chosen spare that the base uses
ifeq ($(C_STAGES)$(D_STAGES),)
.PHONY: steppings-plan-selftest
signoff-b1: steppings-plan-selftest
PLAN_SELFTEST := build/b1/plan_selftest
steppings-plan-selftest: $(B1_BASE_OUT).odb
	@rm -rf $(PLAN_SELFTEST) && mkdir -p $(PLAN_SELFTEST)
	THREADS=4 STAGE_IN=$(B1_BASE_OUT).odb BROKEN_ODB=$(PLAN_SELFTEST)/no_scan_block.odb FUNC_SDC=$(B1_FUNC_SDC) \
	    $(PNR) tests/layout/plan_break.tcl > $(PLAN_SELFTEST)/break.log 2>&1 || { tail -5 $(PLAN_SELFTEST)/break.log; exit 1; }
	@echo "# a chosen spare that A1's change uses" > $(PLAN_SELFTEST)/used_choice.txt
	@echo "jump_nor $$(grep -o 'spare_[0-9]*_[0-9]*_nor2_1' $(A1_CHANGE_LIST) | head -1) # used by A1" >> $(PLAN_SELFTEST)/used_choice.txt
	@status=0; \
	for case in "no_scan_block|$(PLAN_SELFTEST)/no_scan_block.odb|$(A1_CHANGE_LIST)||is not blocked by scan_en" \
	            "used_unlisted|$(B1_BASE_OUT).odb|||USED_SPARES does not name it" \
	            "used_chosen|$(B1_BASE_OUT).odb|$(A1_CHANGE_LIST)|$(PLAN_SELFTEST)/used_choice.txt|is used already"; do \
	    IFS='|' read -r name odb used choices expected <<< "$$case"; \
	    if THREADS=4 STAGE_IN=$$odb CHANGE_LIST=$(PLAN_SELFTEST)/$$name.txt STEPPING=B1 BASE=B CELLS_OF=A USED_SPARES="$$used" \
	            SPARE_CHOICES=$$choices FUNC_SDC=$(B1_FUNC_SDC) $(PNR) flow/eco_a2_plan.tcl > $(PLAN_SELFTEST)/$$name.log 2>&1; then \
	        echo "plan self-test $$name: FAIL, the plan did not stop"; status=1; \
	    elif grep -q "$$expected" $(PLAN_SELFTEST)/$$name.log; then \
	        echo "plan self-test $$name: PASS, stopped with: $$(grep -o "[^:]*$$expected.*" $(PLAN_SELFTEST)/$$name.log | head -1)"; \
	    else \
	        echo "plan self-test $$name: FAIL, the plan stopped for another reason"; tail -3 $(PLAN_SELFTEST)/$$name.log; status=1; \
	    fi; \
	done; exit $$status
endif

# pictures of each stepping's change for doc/ (generated, committed): the
# nets that its change list joins and the spares it takes, on its base's
# macros; C1 and B1 have A's keep-out, D1 none
ifeq ($(C_STAGES)$(D_STAGES),)
.PHONY: stepping-pictures
stepping-pictures: $(B1_OUT).def $(C1_OUT).def $(D1_OUT).def
	PICTURE_DEF=$(B1_OUT).def CHANGE_LIST=$(B1_CHANGE_LIST) PICTURE_PNG=doc/jambolan_vld_b1_change.png PICTURE_WIDTH=600 \
	    $(PYTHON_EXE) flow/stepping_picture.py > build/b1/picture.log 2>&1 || { cat build/b1/picture.log; exit 1; }
	PICTURE_DEF=$(C1_OUT).def CHANGE_LIST=$(C1_CHANGE_LIST) PICTURE_PNG=doc/jambolan_vld_c1_change.png PICTURE_WIDTH=600 \
	    $(PYTHON_EXE) flow/stepping_picture.py > build/c1/picture.log 2>&1 || { cat build/c1/picture.log; exit 1; }
	KEEPOUT= PICTURE_DEF=$(D1_OUT).def CHANGE_LIST=$(D1_CHANGE_LIST) PICTURE_PNG=doc/jambolan_vld_d1_change.png PICTURE_WIDTH=600 \
	    $(PYTHON_EXE) flow/stepping_picture.py > build/d1/picture.log 2>&1 || { cat build/d1/picture.log; exit 1; }
	@tail -qn 1 build/b1/picture.log build/c1/picture.log build/d1/picture.log
endif
