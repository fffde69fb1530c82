# revision B: an ECO on revision A1's routed database, read with A1's own
# sign-off parasitics, so that both shipped steppings carry A1's change

B_START := build/a1/route/$(DESIGN)
B_START_ODB := $(B_START).odb
B_START_DEF := $(B_START).def
ECO_B := build/eco_b
ECO_B_OUT := $(ECO_B)/$(DESIGN)_b
ECO_B_DEF := $(ECO_B_OUT).def
ECO_B_NETLIST := $(ECO_B_OUT).v
ECO_B_GDS := $(ECO_B)/gds/$(DESIGN)_b.gds
ECO_B_CONFIG := signoff/$(DESIGN)_b.toml
ECO_B_SDC := constraints/func_b.sdc constraints/shift_b.sdc
ECO_B_EQ_DIR := $(ECO_B)/equivalence
ECO_B_VIEWS := $(ECO_B)/views
ECO_SPEF ?= build/signoff/a1/parasitics/slow_1p08V_125C.spef
ECO_SPEF_FAST := $(dir $(ECO_SPEF))fast_1p32V_m40C.spef
ECO_SLEW_MARGIN := 10
ECO_HOLD_MARGIN := 0.01
ECO_MAX_BUFFER_PERCENT := 2
ECO_MAX_CONGESTED_EDGES := 8
ECO_SHARE_PCT := 4
HOLD_AREA_PCT := 8

.PHONY: eco-b gds-b eco-b-report eco-b-equivalence check-grid-b mask-diff-b signoff-b

$(eval $(call stamp,eco_b,$(B_START_ODB) $(ECO_SPEF) $(ECO_SPEF_FAST) flow/eco_b.tcl $(BACKEND_TCL) $(ECO_B_SDC) $(FUNC_SDC) $(SHIFT_SDC) $(LIBS) $(RCX_RULES),$(ROUTE_LAYERS) $(ROUTE_ADJUST) $(DPL_MAX_DISPLACEMENT) $(ECO_SLEW_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_MAX_BUFFER_PERCENT) $(ECO_MAX_CONGESTED_EDGES),$(B_START_ODB) $(ECO_SPEF) $(ECO_SPEF_FAST)))
$(eval $(call stamp,gds_b,$(ECO_B_DEF) flow/gds_merge.py $(LEFS) $(CELL_GDS) $(MACRO_GDS),$(DESIGN),$(ECO_B_OUT).odb))
$(eval $(call stamp,views_b,$(ECO_B_OUT).odb $(ECO_B_NETLIST) $(ECO_B_GDS) $(VIEW_INPUTS) $(ECO_B_SDC) $(FUNC_SDC) $(SHIFT_SDC) $(A1_VIEWS)/$(DESIGN).lef,$(DESIGN),$(ECO_B_OUT).odb $(ECO_B_GDS) $(A1_VIEWS)/$(DESIGN).lef))

# the ECO
$(ECO_SPEF) $(ECO_SPEF_FAST):
	@echo "$@ is missing: revision B starts from revision A1's sign-off parasitics, which make signoff-a1 writes"; exit 1

eco-b: $(ECO_B_OUT).odb
$(ECO_B_DEF) $(ECO_B_NETLIST): $(ECO_B_OUT).odb
$(ECO_B_OUT).odb: $(BACKEND)/stamps/eco_b.hash
	@mkdir -p $(@D)
	THREADS=4 PNR_HOOKS=$(PNR_HOOKS) STAGE_IN=$(B_START_ODB) STAGE_OUT=$(ECO_B_OUT) STAGE_REPORTS=$(@D)/reports \
	    FUNC_SDC=constraints/func_b.sdc SHIFT_SDC=constraints/shift_b.sdc ECO_SPEF=$(ECO_SPEF) \
	    ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MAX_BUFFER_PERCENT=$(ECO_MAX_BUFFER_PERCENT) ECO_MAX_CONGESTED_EDGES=$(ECO_MAX_CONGESTED_EDGES) \
	    $(PNR) flow/eco_b.tcl > $(@D)/eco_b.log 2>&1 || { tail -20 $(@D)/eco_b.log; rm -f $@ $(ECO_B_DEF) $(ECO_B_NETLIST); exit 1; }
	@cat $(@D)/reports/timing_before.rpt $(@D)/reports/timing.rpt $(@D)/reports/hold_buffers.rpt

# GDS
gds-b: $(ECO_B_GDS)
$(ECO_B_GDS): $(BACKEND)/stamps/gds_b.hash
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO_B_DEF) --top $(DESIGN) \
	    --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --out $@ > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }

# added and resized cells, the ECO's share and the hold buffers
eco-b-report: $(ECO_B_OUT).odb
	$(PYTHON_EXE) flow/eco_cells.py --start $(B_START_DEF) --final $(ECO_B_DEF) --lef $(LEFS) \
	    --share $(ECO_SHARE_PCT) --hold $(HOLD_AREA_PCT) --list $(ECO_B)/eco_cells.txt

# hand-off views, with pins and outline as in revision A1
views: $(ECO_B_VIEWS)/$(DESIGN).lef
$(eval $(call views,$(ECO_B_VIEWS),$(ECO_B_OUT).odb,$(ECO_B_NETLIST),$(ECO_B_GDS),constraints/func_b.sdc,constraints/shift_b.sdc,views_b,$(A1_VIEWS)/$(DESIGN).lef))

# crossing bounds, SRAM clock leads and register skew, on B's own sign-off parasitics
ECO_B_SIGNOFF_SPEF := build/signoff/b/parasitics/slow_1p08V_125C.spef
$(eval $(call stamp,timing_b,$(ECO_B_OUT).odb $(ECO_B_SIGNOFF_SPEF) flow/handoff_timing.tcl flow/port_paths.tcl constraints/func_b.sdc $(FUNC_SDC) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(FAST_LIB) $(MACRO_FAST_LIBS),$(DESIGN),$(ECO_B_OUT).odb $(ECO_B_SIGNOFF_SPEF)))
$(eval $(call timing_reports,$(ECO_B_VIEWS),$(ECO_B_OUT).odb,$(ECO_B_SIGNOFF_SPEF),constraints/func_b.sdc,timing_b))
views timing-reports: $(ECO_B_VIEWS)/register_skew.rpt

# equivalence of the B netlist with the patched RTL
eco-b-equivalence: $(ECO_B_OUT).odb a1-synth
	@STAGE_SETTINGS='$(call settings,EQ_WALL)' flow/stage.sh $(STAMP)/eco_b_equivalence.stamp \
	    $(ECO_B_NETLIST) $(A1_SYNTH_DIR)/stages $(A1_SRC)/rtl $(EQ_JOB_FILES) -- \
	    sh -c '$(EQ_JOB_ENV) $(EQ_JOB) $(ECO_B_EQ_DIR) $(ECO_B_NETLIST) $(A1_SYNTH_DIR)/stages $$(python3 -c "import json; print(\" \".join(json.load(open(\"$(A1_DESIGN)\"))[\"files\"]))") > $(ECO_B)/equivalence_job.log 2>&1 \
	        && cd $$(realpath $(ECO_B_EQ_DIR)) && $(EQ_RUN) > run.log 2>&1 || { tail -5 run.log; exit 1; }'
	@tail -2 $$(realpath $(ECO_B_EQ_DIR))/run.log

# the power grid's special wiring, unchanged from revision A1
check-grid-b: $(ECO_B_OUT).odb
	$(PYTHON_EXE) tests/layout/frozen_grid.py $(B_START_DEF) $(ECO_B_DEF)

# the mask layers that differ from revision A1's GDS, reported
mask-diff-b: $(ECO_B_GDS) $(A1_GDS)
	$(PYTHON_EXE) flow/mask_diff.py $(A1_GDS) $(ECO_B_GDS) --lyp $(KIT_LYP) | tee $(ECO_B)/mask_diff.rpt

signoff-b: gds-b eco-b-report eco-b-equivalence check-grid-b mask-diff-b
	signoff run $(ECO_B_CONFIG) --out build/signoff/b $(SIGNOFF_FLAGS)
