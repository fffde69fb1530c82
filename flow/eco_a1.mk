# This file is not included by the Makefile and runs at commit e630ea1 (release 1.8).
# revision A1: a metal-only change on revision A's routed database

# the change list, made on revision A's routed layout and committed
A1_CHANGE_LIST := eco/a1/change_list.txt
A1_PLAN := $(A1)/change_list.txt
A1_OUT := $(A1)/route/$(DESIGN)
A1_DEF := $(A1_OUT).def
A1_NETLIST_ROUTED := $(A1_OUT).v
A1_GDS := $(A1)/gds/$(DESIGN).gds
A1_CONFIG := signoff/$(DESIGN)_a1.toml
A1_SIGNOFF := build/signoff/a1
A1_SIGNOFF_SPEF := $(A1_SIGNOFF)/parasitics/slow_1p08V_125C.spef
A1_EQ_DIR := $(A1)/equivalence
A1_VIEWS := $(A1)/views
A1_MAX_CONGESTED_EDGES := 8
# revision A's sign-off parasitics, for the timing before the change
A_PARASITICS := build/signoff/$(DESIGN)/parasitics
A_SIGNOFF_SPEFS := $(A_PARASITICS)/slow_1p08V_125C.spef $(A_PARASITICS)/fast_1p32V_m40C.spef
# the window's underflow net, which the change taps
A1_WINDOW_NET = $(shell awk '$$1 == "join" && /underflow/ { print $$2; exit }' $(A1_CHANGE_LIST))

.PHONY: a1-plan eco-a1 gds-a1 eco-a1-report eco-a1-equivalence check-grid-a1 check-scan-a1 check-spares-a1 \
        mask-diff-a1 signoff-a1 window-loop

# a fresh mapping of the change onto A's spares, compared with the committed list
a1-plan: $(ROUTED_ODB)
	@mkdir -p $(A1)
	THREADS=4 STAGE_IN=$(ROUTED_ODB) CHANGE_LIST=$(A1_PLAN) \
	    $(PNR) flow/eco_a1_plan.tcl > $(A1)/plan.log 2>&1 || { tail -20 $(A1)/plan.log; exit 1; }
	@sed -n '/spare cells used/,$$p' $(A1)/plan.log
	@diff $(A1_CHANGE_LIST) $(A1_PLAN) && echo "the committed change list matches revision A's layout"

$(eval $(call stamp,eco_a1,$(ROUTED_ODB) $(A1_CHANGE_LIST) $(A_SIGNOFF_SPEFS) flow/eco_a1.tcl flow/spef_corner.py $(BACKEND_TCL) $(FUNC_SDC) $(SHIFT_SDC) $(LIBS) $(RCX_RULES),$(ROUTE_LAYERS) $(ROUTE_ADJUST) $(A1_MAX_CONGESTED_EDGES),$(ROUTED_ODB) $(A_SIGNOFF_SPEFS)))
$(eval $(call stamp,gds_a1,$(A1_DEF) flow/gds_merge.py $(LEFS) $(CELL_GDS) $(MACRO_GDS),$(DESIGN),$(A1_OUT).odb))
$(eval $(call stamp,views_a1,$(A1_OUT).odb $(A1_NETLIST_ROUTED) $(A1_GDS) $(VIEW_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/$(DESIGN).lef,$(DESIGN),$(A1_OUT).odb $(A1_GDS) $(VIEWS)/$(DESIGN).lef))

# the change: reconnection, incremental global and detailed route
eco-a1: $(A1_OUT).odb
$(A1_DEF) $(A1_NETLIST_ROUTED): $(A1_OUT).odb
$(A1_OUT).odb: $(BACKEND)/stamps/eco_a1.hash
	@mkdir -p $(@D)
	THREADS=4 PNR_HOOKS=$(PNR_HOOKS) STAGE_IN=$(ROUTED_ODB) STAGE_OUT=$(A1_OUT) STAGE_REPORTS=$(@D)/reports \
	    CHANGE_LIST=$(A1_CHANGE_LIST) A_PARASITICS=$(A_PARASITICS) WINDOW_NET='$(A1_WINDOW_NET)' WATCH_PINS= \
	    ECO_MAX_CONGESTED_EDGES=$(A1_MAX_CONGESTED_EDGES) \
	    $(PNR) flow/eco_a1.tcl > $(@D)/eco_a1.log 2>&1 || { tail -20 $(@D)/eco_a1.log; rm -f $@ $(A1_DEF) $(A1_NETLIST_ROUTED); exit 1; }
	@cat $(@D)/reports/frozen.rpt $(@D)/reports/timing_before.rpt $(@D)/reports/timing.rpt $(@D)/reports/change_paths.rpt

# GDS
gds-a1: $(A1_GDS)
$(A1_GDS): $(BACKEND)/stamps/gds_a1.hash
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $(A1_DEF) --top $(DESIGN) \
	    --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --out $@ > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }

# cells added, resized or moved against revision A: none may be
eco-a1-report: $(A1_OUT).odb
	$(PYTHON_EXE) flow/eco_cells.py --start $(ROUTED_DEF) --final $(A1_DEF) --lef $(LEFS) \
	    --share 0 --metal-only --hold $(HOLD_AREA_PCT) --list $(A1)/eco_cells.txt

# equivalence of the A1 netlist with the patched RTL
eco-a1-equivalence: $(A1_OUT).odb a1-synth
	@STAGE_SETTINGS='$(call settings,EQ_WALL)' flow/stage.sh $(STAMP)/eco_a1_equivalence.stamp \
	    $(A1_NETLIST_ROUTED) $(A1_SYNTH_DIR)/stages $(A1_SRC)/rtl $(EQ_JOB_FILES) -- \
	    sh -c '$(EQ_JOB_ENV) $(EQ_JOB) $(A1_EQ_DIR) $(A1_NETLIST_ROUTED) $(A1_SYNTH_DIR)/stages $$(python3 -c "import json; print(\" \".join(json.load(open(\"$(A1_DESIGN)\"))[\"files\"]))") > $(A1)/equivalence_job.log 2>&1 \
	        && cd $$(realpath $(A1_EQ_DIR)) && $(EQ_RUN) > run.log 2>&1 || { tail -5 run.log; exit 1; }'
	@tail -2 $$(realpath $(A1_EQ_DIR))/run.log

# the power grid's special wiring, unchanged from revision A
check-grid-a1: $(A1_OUT).odb
	$(PYTHON_EXE) tests/layout/frozen_grid.py $(ROUTED_DEF) $(A1_DEF)

# the scan shift through every chain, the flag's register included
check-scan-a1: $(A1_OUT).odb
	tools/scan_shift.sh $(A1_NETLIST_ROUTED) $(CHECKS_DIR)/scan_shift_a1

# the spares left after the change are whole, tied and open
check-spares-a1: $(A1_OUT).odb
	awk '$$1 == "cut" && $$2 ~ /^spare_/ { print $$2 } $$1 == "join" && $$3 ~ /^spare_/ { print $$3 }' \
	    $(A1_CHANGE_LIST) | sort -u > $(A1)/spares_used.txt
	$(MAKE) --no-print-directory check-spares ROUTED_DEF=$(A1_DEF) SPARES_USED=$(A1)/spares_used.txt

# the mask layers that differ from revision A's GDS: Metal1 to Metal5 and
# their vias alone may
KIT_LYP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
METAL_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
mask-diff-a1: $(A1_GDS) $(FINAL_GDS)
	$(PYTHON_EXE) flow/mask_diff.py $(FINAL_GDS) $(A1_GDS) --lyp $(KIT_LYP) --allow $(METAL_LAYERS) \
	    | tee $(A1)/mask_diff.rpt

signoff-a1: gds-a1 eco-a1-report eco-a1-equivalence check-grid-a1 check-scan-a1 check-spares-a1 check-reset-x-a1 mask-diff-a1
	signoff run $(A1_CONFIG) --out $(A1_SIGNOFF) $(SIGNOFF_FLAGS)

# hand-off views, with pins and outline as in revision A
views: $(A1_VIEWS)/$(DESIGN).lef
$(eval $(call views,$(A1_VIEWS),$(A1_OUT).odb,$(A1_NETLIST_ROUTED),$(A1_GDS),$(FUNC_SDC),$(SHIFT_SDC),views_a1,$(VIEWS)/$(DESIGN).lef))

# crossing bounds, SRAM clock leads and register skew, on A1's own sign-off parasitics
$(eval $(call stamp,timing_a1,$(A1_OUT).odb $(A1_SIGNOFF_SPEF) flow/handoff_timing.tcl flow/port_paths.tcl $(FUNC_SDC) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(FAST_LIB) $(MACRO_FAST_LIBS),$(DESIGN),$(A1_OUT).odb $(A1_SIGNOFF_SPEF)))
$(eval $(call timing_reports,$(A1_VIEWS),$(A1_OUT).odb,$(A1_SIGNOFF_SPEF),$(FUNC_SDC),timing_a1))
views timing-reports: $(A1_VIEWS)/register_skew.rpt

# the window loop's worst setup path through the net that A1 taps, in A
# and in A1, each with its own sign-off parasitics
A1_WINDOW_REPORTS := $(A1)/window_loop_a.rpt $(A1)/window_loop_a1.rpt
window-loop: $(A1_OUT).odb
	THREADS=4 STAGE_IN=$(ROUTED_ODB) SLOW_SPEF=$(A_PARASITICS)/slow_1p08V_125C.spef FAST_SPEF=$(A_PARASITICS)/fast_1p32V_m40C.spef \
	    WINDOW_NET='$(A1_WINDOW_NET)' WINDOW_REPORT=$(A1)/window_loop_a.rpt $(PNR) flow/window_loop.tcl > $(A1)/window_loop_a.log 2>&1
	THREADS=4 STAGE_IN=$(A1_OUT).odb SLOW_SPEF=$(A1_SIGNOFF)/parasitics/slow_1p08V_125C.spef FAST_SPEF=$(A1_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	    WINDOW_NET='$(A1_WINDOW_NET)' WINDOW_REPORT=$(A1)/window_loop_a1.rpt $(PNR) flow/window_loop.tcl > $(A1)/window_loop_a1.log 2>&1
	@grep -H -E "Startpoint|Endpoint|slack" $(A1_WINDOW_REPORTS)
