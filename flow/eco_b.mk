# revision B's ECO: hold and transition repair, with cells added, on a routed
# database read with that revision's own sign-off parasitics. B is the ECO on
# A1's final database and B1 the same ECO on A2's, both instantiated at the
# end of flow/revisions.mk.

ECO_B_SDC := constraints/func_b.sdc constraints/shift_b.sdc
ECO_SLEW_MARGIN := 10
ECO_HOLD_MARGIN := 0.01
ECO_MAX_BUFFER_PERCENT := 2
ECO_MAX_CONGESTED_EDGES := 8
ECO_SHARE_PCT := 4
HOLD_AREA_PCT := 8
KIT_LYP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# $(1) name, $(2) its variables' prefix, $(3) folder, $(4) the start's
# prefix, $(5) the start's name
define eco_b
$(2)_START := $$($(4)_FINAL)
$(2)_START_SPEFS := $$($(4)_SIGNOFF)/parasitics/slow_1p08V_125C.spef $$($(4)_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
$(2)_OUT := $(3)/$(DESIGN)_$(1)
$(2)_GDS := $(3)/gds/$(DESIGN)_$(1).gds
$(2)_VIEWS := $(3)/views
$(2)_CONFIG := signoff/$(DESIGN)_$(1).toml
$(2)_SIGNOFF := build/signoff/$(1)
$(2)_SIGNOFF_SPEF := $$($(2)_SIGNOFF)/parasitics/slow_1p08V_125C.spef

.PHONY: eco-$(1) $(1)-eco gds-$(1) $(1)-gds eco-$(1)-report eco-$(1)-equivalence check-grid-$(1) mask-diff-$(1) \
        $(1)-power-sources check-base-$(1) signoff-$(1)

$$(eval $$(call stamp,eco_$(1),$$($(2)_START).odb $$($(2)_START_SPEFS) flow/eco_b.tcl $(BACKEND_TCL) $(ECO_B_SDC) $(FUNC_SDC) $(SHIFT_SDC) $(LIBS) $(RCX_RULES),$(ROUTE_LAYERS) $(ROUTE_ADJUST) $(DPL_MAX_DISPLACEMENT) $(ECO_SLEW_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_MAX_BUFFER_PERCENT) $(ECO_MAX_CONGESTED_EDGES),$$($(2)_START).odb $$($(2)_START_SPEFS)))
$$(eval $$(call stamp,gds_$(1),$$($(2)_OUT).def flow/gds_merge.py $(LEFS) $(CELL_GDS) $(MACRO_GDS),$(DESIGN),$$($(2)_OUT).odb))
$$(eval $$(call stamp,views_$(1),$$($(2)_OUT).odb $$($(2)_OUT).v $$($(2)_GDS) $(VIEW_INPUTS) $(ECO_B_SDC) $(FUNC_SDC) $(SHIFT_SDC) $$($(4)_VIEWS)/$(DESIGN).lef,$(DESIGN),$$($(2)_OUT).odb $$($(2)_GDS) $$($(4)_VIEWS)/$(DESIGN).lef))

# the ECO, on the start's sign-off parasitics
$$($(2)_START_SPEFS):
	@echo "$$@ is missing: make signoff-$(5) writes it"; exit 1

eco-$(1) $(1)-eco: $$($(2)_OUT).odb
$$($(2)_OUT).def $$($(2)_OUT).v: $$($(2)_OUT).odb
$$($(2)_OUT).odb: $(BACKEND)/stamps/eco_$(1).hash
	@mkdir -p $$(@D)
	THREADS=4 PNR_HOOKS=$(PNR_HOOKS) STAGE_IN=$$($(2)_START).odb STAGE_OUT=$$($(2)_OUT) STAGE_REPORTS=$$(@D)/reports \
	    FUNC_SDC=constraints/func_b.sdc SHIFT_SDC=constraints/shift_b.sdc ECO_SPEF=$$(firstword $$($(2)_START_SPEFS)) \
	    ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MAX_BUFFER_PERCENT=$(ECO_MAX_BUFFER_PERCENT) ECO_MAX_CONGESTED_EDGES=$(ECO_MAX_CONGESTED_EDGES) \
	    $(PNR) flow/eco_b.tcl > $$(@D)/eco_$(1).log 2>&1 || { tail -20 $$(@D)/eco_$(1).log; rm -f $$@ $$($(2)_OUT).def $$($(2)_OUT).v; exit 1; }
	@cat $$(@D)/reports/timing_before.rpt $$(@D)/reports/timing.rpt $$(@D)/reports/hold_buffers.rpt

# GDS
gds-$(1) $(1)-gds: $$($(2)_GDS)
$$($(2)_GDS): $(BACKEND)/stamps/gds_$(1).hash
	@mkdir -p $$(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $$($(2)_OUT).def --top $(DESIGN) \
	    --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --out $$@ > $$(@D)/gds.log 2>&1 || { cat $$(@D)/gds.log; rm -f $$@; exit 1; }

# added and resized cells, the ECO's share and the hold buffers
eco-$(1)-report: $$($(2)_OUT).odb
	$(PYTHON_EXE) flow/eco_cells.py --start $$($(2)_START).def --final $$($(2)_OUT).def --lef $(LEFS) \
	    --share $(ECO_SHARE_PCT) --hold $(HOLD_AREA_PCT) --list $(3)/eco_cells.txt

# equivalence of the ECO's netlist with the start's patched RTL
eco-$(1)-equivalence: $$($(2)_OUT).odb $(5)-synth
	@STAGE_SETTINGS='$$(call settings,EQ_WALL)' flow/stage.sh $(STAMP)/eco_$(1)_equivalence.stamp \
	    $$($(2)_OUT).v $$($(4)_SYNTH_DIR)/stages $$($(4)_SRC)/rtl $(EQ_JOB_FILES) -- \
	    sh -c '$(EQ_JOB_ENV) $(EQ_JOB) $(3)/equivalence $$($(2)_OUT).v $$($(4)_SYNTH_DIR)/stages $$(call design_files,$$($(4)_DESIGN)) > $(3)/equivalence_job.log 2>&1 \
	        && cd $$$$(realpath $(3)/equivalence) && $(EQ_RUN) > run.log 2>&1 || { tail -5 run.log; exit 1; }'
	@tail -2 $$$$(realpath $(3)/equivalence)/run.log

# the power grid's special wiring, unchanged from the start
check-grid-$(1): $$($(2)_OUT).odb
	$(PYTHON_EXE) tests/layout/frozen_grid.py $$($(2)_START).def $$($(2)_OUT).def

# the mask layers that differ from the start's GDS, reported
mask-diff-$(1): $$($(2)_GDS) $$($(4)_GDS)
	$(PYTHON_EXE) flow/mask_diff.py $$($(4)_GDS) $$($(2)_GDS) --lyp $(KIT_LYP) | tee $(3)/mask_diff.rpt

# IR-drop feed points from the ECO's DEF, which sign-off compares with A's committed file
$(1)-power-sources: $(3)/power_sources.toml
$(3)/power_sources.toml: $$($(2)_OUT).def flow/power_sources.py
	python3 flow/power_sources.py $$($(2)_OUT).def $$@

# hand-off views, whose LEF must equal the start's but for antenna areas
views: $$($(2)_VIEWS)/$(DESIGN).lef
$$(eval $$(call views,$$($(2)_VIEWS),$$($(2)_OUT).odb,$$($(2)_OUT).v,$$($(2)_GDS),constraints/func_b.sdc,constraints/shift_b.sdc,views_$(1),$$($(4)_VIEWS)/$(DESIGN).lef))

# crossing bounds, SRAM clock leads, register skew and port paths on the
# revision's own sign-off parasitics
$$(eval $$(call stamp,timing_$(1),$$($(2)_OUT).odb $$($(2)_SIGNOFF_SPEF) flow/handoff_timing.tcl flow/port_paths.tcl constraints/func_b.sdc $(FUNC_SDC) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(FAST_LIB) $(MACRO_FAST_LIBS),$(DESIGN),$$($(2)_OUT).odb $$($(2)_SIGNOFF_SPEF)))
$$(eval $$(call timing_reports,$$($(2)_VIEWS),$$($(2)_OUT).odb,$$($(2)_SIGNOFF_SPEF),constraints/func_b.sdc,timing_$(1)))
views timing-reports: $$($(2)_VIEWS)/register_skew.rpt

# the final layout against the digest recorded at its sign-off
check-base-$(1): $$($(2)_OUT).odb
	sha256sum --check runs/revision_$(1).sha256

signoff-$(1): gds-$(1) $(1)-power-sources eco-$(1)-report eco-$(1)-equivalence check-grid-$(1) mask-diff-$(1)
	signoff run $$($(2)_CONFIG) --out $$($(2)_SIGNOFF) $$(SIGNOFF_FLAGS)
endef
