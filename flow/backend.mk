# back-end stages and the layout checks

BACKEND ?= build/backend
PLACED_ODB ?= build/flow/6_place.odb
PNR_HOOKS ?= tools/backend_hooks.tcl
PYTHON_EXE ?= python3

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
export TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_TYP_LIBS := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export ROUTE_LAYERS := Metal2-Metal5

CTS_ODB := $(BACKEND)/cts/$(DESIGN).odb
ROUTED_ODB := $(BACKEND)/route/$(DESIGN).odb
ROUTED_DEF := $(BACKEND)/route/$(DESIGN).def
ROUTED_NETLIST := $(BACKEND)/route/$(DESIGN).v
FINAL_GDS := $(BACKEND)/gds/$(DESIGN).gds
PICTURE := $(BACKEND)/gds/$(DESIGN).png
VIEWS := $(BACKEND)/views
VIEW_INPUTS = flow/views.tcl flow/extract.tcl flow/spef_corner.py $(LIBS) $(TYP_LIB) $(MACRO_TYP_LIBS) $(RCX_RULES) $(TECH_LEF)
CORNERS := slow typ fast

BACKEND_TCL := flow/open.tcl flow/rc.tcl flow/backend.tcl $(PNR_HOOKS)
LIBS := $(SLOW_LIB) $(FAST_LIB) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS)
LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

.PHONY: cts route gds views timing-reports checks hold-gap FORCE

# content stamps
# A stage's stamp holds the hash of its inputs and the settings it reads, and
# is rewritten only when that hash changes, so a stage reruns on new content
# and not on a new file date. Earlier stages are order-only prerequisites of
# the stamp, so they are brought up to date before it is hashed.
define stamp
$(BACKEND)/stamps/$(1).hash: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,cts,$(PLACED_ODB) flow/cts.tcl flow/clock_tree.tcl $(BACKEND_TCL) $(FUNC_SDC) $(SHIFT_SDC) $(CONSTRAINT_SOURCES) $(LIBS),$(PNR_DONT_USE) $(DPL_MAX_DISPLACEMENT) $(CTS_CLUSTER_SIZE) $(CTS_BUFFER_DISTANCE) $(CTS_MAX_SKEW) $(CTS_LEAF_WINDOW) $(CTS_DELAY_BUFFER) $(CTS_STREAM_MAX_SKEW) $(STREAM_REACH) $(CTS_MAX_SLEW) $(SETUP_MARGIN) $(SETUP_SPEND_SLACK) $(SETUP_SIZE_FIRST) $(HOLD_MARGIN) $(SRAM_LEADS) $(LEAD_REFERENCE) $(SRAM_TAP_ANYWHERE) $(SRAM_OWN_BRANCH) $(SRAM_BRANCH_BUFFER) $(SRAM_BRANCH_TRIES) $(CTS_FIX_TREE) $(STAGE_SPEF) $(SRAM_TAP_MIN_DRIVE),$(PLACED_ODB)))
$(eval $(call stamp,route,$(CTS_ODB) flow/route.tcl flow/clock_tree.tcl flow/spef_corner.py $(BACKEND_TCL) $(FUNC_SDC) $(SHIFT_SDC) $(CONSTRAINT_SOURCES) $(LIBS) $(RCX_RULES),$(ROUTE_LAYERS) $(ROUTE_ADJUST) $(ROUTE_MAX_CONGESTED_EDGES) $(ROUTE_CAP_MARGIN) $(ROUTE_SLEW_MARGIN) $(DPL_MAX_DISPLACEMENT) $(ROUTE_LEAF_ROUNDS) $(ROUTE_LEAF_LEVELS) $(ROUTE_MACRO_SWAP) $(STAGE_SPEF),$(CTS_ODB)))
$(eval $(call stamp,gds,$(ROUTED_DEF) flow/gds_merge.py $(LEFS) $(CELL_GDS) $(MACRO_GDS),$(DESIGN),$(ROUTED_ODB)))
PICTURE_WIDTH := 1200
$(eval $(call stamp,picture,$(ROUTED_DEF) flow/picture.py $(LEFS),$(KEEPOUT) $(PICTURE_WIDTH),$(ROUTED_ODB)))
$(eval $(call stamp,views,$(ROUTED_ODB) $(ROUTED_NETLIST) $(FINAL_GDS) $(VIEW_INPUTS) $(FUNC_SDC) $(SHIFT_SDC),$(DESIGN),$(ROUTED_ODB) $(FINAL_GDS)))

# placement comes from the stages in the Makefile
$(PLACED_ODB): place ;

# clock tree and timing repair
cts: $(CTS_ODB)
$(CTS_ODB): $(BACKEND)/stamps/cts.hash
	@mkdir -p $(@D)
	THREADS=4 PNR_HOOKS=$(PNR_HOOKS) STAGE_IN=$(PLACED_ODB) STAGE_OUT=$@ STAGE_REPORTS=$(@D)/reports \
	    $(PNR) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; rm -f $@; exit 1; }
	@cat $(@D)/reports/timing.rpt $(@D)/reports/hold_buffers.rpt

# routing
route: $(ROUTED_ODB)
$(ROUTED_DEF) $(ROUTED_NETLIST): $(ROUTED_ODB)
$(ROUTED_ODB): $(BACKEND)/stamps/route.hash
	@mkdir -p $(@D)
	THREADS=4 PNR_HOOKS=$(PNR_HOOKS) STAGE_IN=$(CTS_ODB) STAGE_OUT=$@ STAGE_REPORTS=$(@D)/reports \
	    $(PNR) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; rm -f $@; exit 1; }
	@cat $(@D)/reports/timing.rpt $(@D)/reports/hold_buffers.rpt

# GDS and picture
gds: $(FINAL_GDS) $(PICTURE)
$(FINAL_GDS): $(BACKEND)/stamps/gds.hash
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $(ROUTED_DEF) --top $(DESIGN) \
	    --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --out $@ > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }

# the README's drawing at a larger width
$(PICTURE): $(BACKEND)/stamps/picture.hash
	@mkdir -p $(@D)
	PICTURE_DEF=$(ROUTED_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(PYTHON_EXE) flow/picture.py > $(@D)/picture.log 2>&1 || { cat $(@D)/picture.log; rm -f $@; exit 1; }

# hand-off views of a revision
# $(1) folder, $(2) routed database, $(3) netlist, $(4) GDS, $(5) functional
# and $(6) shift constraints, $(7) stamp, $(8) the LEF that this one must equal
# but for the antenna areas of its pins, which follow the wiring that an ECO
# may change
define views
$(1)/$(DESIGN).lef: $(BACKEND)/stamps/$(7).hash
	@mkdir -p $$(@D)
	THREADS=4 ROUTED_ODB=$(2) VIEW_LIBS="$(TYP_LIB) $(MACRO_TYP_LIBS)" \
	    VIEW_SPEF=$$(@D)/$(DESIGN)_typ.spef VIEW_LEF=$$(@D)/$(DESIGN).lef.new \
	    $(PNR) flow/extract.tcl > $$(@D)/extract.log 2>&1 || { tail -20 $$(@D)/extract.log; exit 1; }
	$(PYTHON_EXE) flow/spef_corner.py $$(@D)/$(DESIGN)_typ.spef $$(@D)/$(DESIGN)_slow.spef 1.12
	$(PYTHON_EXE) flow/spef_corner.py $$(@D)/$(DESIGN)_typ.spef $$(@D)/$(DESIGN)_fast.spef 0.88
	THREADS=4 ROUTED_ODB=$(2) VIEW_LIBS="$(SLOW_LIB) $(MACRO_SLOW_LIBS)" VIEW_CORNER=slow VIEW_SDC=$(5) \
	    VIEW_SPEF=$$(@D)/$(DESIGN)_slow.spef VIEW_LIB=$$(@D)/$(DESIGN)_slow.lib VIEW_SDC_OUT=$$(@D)/$(DESIGN)_func.sdc \
	    $(PNR) flow/views.tcl > $$(@D)/views_slow.log 2>&1 || { tail -20 $$(@D)/views_slow.log; exit 1; }
	THREADS=4 ROUTED_ODB=$(2) VIEW_LIBS="$(TYP_LIB) $(MACRO_TYP_LIBS)" VIEW_CORNER=typ VIEW_SDC=$(5) \
	    VIEW_SPEF=$$(@D)/$(DESIGN)_typ.spef VIEW_LIB=$$(@D)/$(DESIGN)_typ.lib \
	    $(PNR) flow/views.tcl > $$(@D)/views_typ.log 2>&1 || { tail -20 $$(@D)/views_typ.log; exit 1; }
	THREADS=4 ROUTED_ODB=$(2) VIEW_LIBS="$(FAST_LIB) $(MACRO_FAST_LIBS)" VIEW_CORNER=fast VIEW_SDC=$(5) \
	    VIEW_SPEF=$$(@D)/$(DESIGN)_fast.spef VIEW_LIB=$$(@D)/$(DESIGN)_fast.lib \
	    $(PNR) flow/views.tcl > $$(@D)/views_fast.log 2>&1 || { tail -20 $$(@D)/views_fast.log; exit 1; }
	THREADS=4 ROUTED_ODB=$(2) VIEW_LIBS="$(SLOW_LIB) $(MACRO_SLOW_LIBS)" VIEW_SDC=$(6) \
	    VIEW_SPEF=$$(@D)/$(DESIGN)_slow.spef VIEW_SDC_OUT=$$(@D)/$(DESIGN)_shift.sdc \
	    $(PNR) flow/views.tcl > $$(@D)/views_shift.log 2>&1 || { tail -20 $$(@D)/views_shift.log; exit 1; }
	cp $(3) $$(@D)/$(DESIGN).v
	cp $(4) $$(@D)/$(DESIGN).gds
	$(if $(8),diff <(grep -v ANTENNA $(8)) <(grep -v ANTENNA $$(@D)/$(DESIGN).lef.new) > $$(@D)/lef.diff || \
	    { echo "$$@ differs from $(8) although pins and outline are frozen"; head -20 $$(@D)/lef.diff; exit 1; })
	mv $$(@D)/$(DESIGN).lef.new $$@
endef

views: $(VIEWS)/$(DESIGN).lef
$(eval $(call views,$(VIEWS),$(ROUTED_ODB),$(ROUTED_NETLIST),$(FINAL_GDS),$(FUNC_SDC),$(SHIFT_SDC),views,))

# sign-off's slow parasitics, which only a sign-off run writes
build/signoff/%/parasitics/slow_1p08V_125C.spef build/signoff/%/parasitics/fast_1p32V_m40C.spef:
	@echo "$@ is missing: make signoff writes it"; exit 1

# crossing bounds, SRAM clock leads and register skew of a revision, timed
# on its routed database with sign-off's slow parasitics, and its port paths
# at the slow and the fast corner, each in a session of its own
# $(1) folder, $(2) routed database, $(3) parasitics, $(4) functional constraints, $(5) stamp
define timing_reports
$(1)/crossing_bounds.rpt $(1)/sram_clock_leads.rpt $(1)/register_skew.rpt $(1)/port_paths_slow.rpt $(1)/port_paths_fast.rpt &: $(BACKEND)/stamps/$(5).hash
	@mkdir -p $(1)
	THREADS=4 ROUTED_ODB=$(2) TIMING_SPEF=$(3) TIMING_SDC=$(4) TIMING_REPORTS=$(1) \
	    $(PNR) flow/handoff_timing.tcl > $(1)/handoff_timing.log 2>&1 || { tail -20 $(1)/handoff_timing.log; exit 1; }
	THREADS=4 ROUTED_ODB=$(2) PORT_LIBS="$(SLOW_LIB) $(MACRO_SLOW_LIBS)" PORT_SPEF=$(3) PORT_CORNER=slow TIMING_SDC=$(4) TIMING_REPORTS=$(1) \
	    $(PNR) flow/port_paths.tcl > $(1)/port_paths_slow.log 2>&1 || { tail -20 $(1)/port_paths_slow.log; exit 1; }
	THREADS=4 ROUTED_ODB=$(2) PORT_LIBS="$(FAST_LIB) $(MACRO_FAST_LIBS)" PORT_SPEF=$(dir $(3))fast_1p32V_m40C.spef PORT_CORNER=fast TIMING_SDC=$(4) TIMING_REPORTS=$(1) \
	    $(PNR) flow/port_paths.tcl > $(1)/port_paths_fast.log 2>&1 || { tail -20 $(1)/port_paths_fast.log; exit 1; }
	@cat $(1)/crossing_bounds.rpt $(1)/sram_clock_leads.rpt $(1)/register_skew.rpt $(1)/port_paths_slow.rpt $(1)/port_paths_fast.rpt
endef

SIGNOFF_SPEF := build/signoff/$(DESIGN)/parasitics/slow_1p08V_125C.spef
$(eval $(call stamp,timing,$(ROUTED_ODB) $(SIGNOFF_SPEF) flow/handoff_timing.tcl flow/port_paths.tcl $(FUNC_SDC) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(FAST_LIB) $(MACRO_FAST_LIBS),$(DESIGN),$(ROUTED_ODB) $(SIGNOFF_SPEF)))
$(eval $(call timing_reports,$(VIEWS),$(ROUTED_ODB),$(SIGNOFF_SPEF),$(FUNC_SDC),timing))
views timing-reports: $(VIEWS)/register_skew.rpt

# hold at sign-off's worst ends in the layout tool: on the routing stage's
# parasitics, on sign-off's, and on the steps between them, with and without
# derates and pessimism removal, against sign-off's own slack
HOLD_GAP := $(BACKEND)/hold_gap
HOLD_GAP_ROUTE ?= $(BACKEND)/route
HOLD_GAP_SIGNOFF ?= build/signoff/$(DESIGN)
HOLD_GAP_SPEF = $(HOLD_GAP_ROUTE)/$(DESIGN)
HOLD_GAP_RC = $(HOLD_GAP_SIGNOFF)/parasitics
HOLD_GAP_BASE = THREADS=4 COMPARE_NETLIST=$(HOLD_GAP_ROUTE)/$(DESIGN).v COMPARE_SIGNOFF=$(HOLD_GAP_SIGNOFF) \
    COMPARE_ENDS=5 COMPARE_REREAD=0 COMPARE_DERATE=1 COMPARE_CRPR=1 \
    COMPARE_SPEF_SLOW=$(HOLD_GAP_SPEF)_slow.spef COMPARE_SPEF_FAST=$(HOLD_GAP_SPEF)_fast.spef \
    COMPARE_COUPLING_SLOW=1 COMPARE_COUPLING_FAST=1
SIGNOFF_RC = COMPARE_SPEF_SLOW=$(HOLD_GAP_RC)/slow_1p08V_125C.spef COMPARE_SPEF_FAST=$(HOLD_GAP_RC)/fast_1p32V_m40C.spef
SCALED_COUPLING = COMPARE_COUPLING_SLOW=1.12 COMPARE_COUPLING_FAST=0.88

# $(1) run, $(2) settings over the base
define hold_gap_run
$(HOLD_GAP_BASE) $(2) COMPARE_REPORT=$(HOLD_GAP)/$(1).rpt \
	    $(PNR) flow/timing_compare.tcl > $(HOLD_GAP)/$(1).log 2>&1 || { tail -20 $(HOLD_GAP)/$(1).log; exit 1; }
endef

# $(1) corner, $(2) parasitics, $(3) run: one corner alone in OpenROAD, as sign-off times it
define hold_gap_single
$(HOLD_GAP_BASE) COMPARE_MODE=func COMPARE_CORNER=$(1) COMPARE_SPEF=$(2) COMPARE_COUPLING=1 \
	    COMPARE_REPORT=$(HOLD_GAP)/$(3).rpt openroad -exit -no_splash -threads 4 flow/timing_single.tcl \
	    > $(HOLD_GAP)/$(3).log 2>&1 || { tail -20 $(HOLD_GAP)/$(3).log; exit 1; }
endef

# Runs: flow (the routing stage's files as it reads them), coupling (with
# their coupling capacitance scaled too), unit (the nominal file with its
# unit line scaled, as sign-off scales its own), mix (the layout tool's wiring with
# sign-off's capacitance per net), signoff (sign-off's files), fixed
# (coupling scaled and the constraints read again), eco_b (sign-off's slow
# file in every scene, as revision B's ECO reads it), nominal (the unscaled
# extraction in every scene, as the ECO's closing report reads it).
hold-gap:
	@for file in $(HOLD_GAP_ROUTE)/$(DESIGN).v $(HOLD_GAP_SPEF).spef $(HOLD_GAP_SPEF)_slow.spef $(HOLD_GAP_SPEF)_fast.spef \
	    $(HOLD_GAP_RC)/slow_1p08V_125C.spef $(HOLD_GAP_RC)/fast_1p32V_m40C.spef; do \
	    [ -f $$file ] || { echo "$$file is missing: hold-gap needs a routed layout and its sign-off run"; exit 1; }; \
	done
	@mkdir -p $(HOLD_GAP)
	$(PYTHON_EXE) flow/spef_compare.py totals $(HOLD_GAP_SPEF)_slow.spef $(HOLD_GAP_RC)/slow_1p08V_125C.spef > $(HOLD_GAP)/totals_slow.rpt
	$(PYTHON_EXE) flow/spef_compare.py totals $(HOLD_GAP_SPEF)_fast.spef $(HOLD_GAP_RC)/fast_1p32V_m40C.spef > $(HOLD_GAP)/totals_fast.rpt
	$(PYTHON_EXE) flow/spef_compare.py mix $(HOLD_GAP_SPEF).spef $(HOLD_GAP_RC)/slow_1p08V_125C.spef $(HOLD_GAP)/mix_slow.spef
	$(PYTHON_EXE) flow/spef_compare.py mix $(HOLD_GAP_SPEF).spef $(HOLD_GAP_RC)/fast_1p32V_m40C.spef $(HOLD_GAP)/mix_fast.spef
	for corner in slow:1.12 fast:0.88; do \
	    grep -qx '\*C_UNIT 1 PF' $(HOLD_GAP_SPEF).spef || { echo "$(HOLD_GAP_SPEF).spef has another unit line"; exit 1; }; \
	    sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $${corner#*:} PF/" $(HOLD_GAP_SPEF).spef > $(HOLD_GAP)/unit_$${corner%:*}.spef; \
	done
	$(call hold_gap_run,flow,)
	$(call hold_gap_run,coupling,$(SCALED_COUPLING))
	$(call hold_gap_run,unit,COMPARE_SPEF_SLOW=$(HOLD_GAP)/unit_slow.spef COMPARE_SPEF_FAST=$(HOLD_GAP)/unit_fast.spef)
	$(call hold_gap_run,mix,COMPARE_SPEF_SLOW=$(HOLD_GAP)/mix_slow.spef COMPARE_SPEF_FAST=$(HOLD_GAP)/mix_fast.spef)
	$(call hold_gap_run,signoff,$(SIGNOFF_RC))
	$(call hold_gap_run,signoff_reread,$(SIGNOFF_RC) COMPARE_REREAD=1)
	$(call hold_gap_run,fixed,$(SCALED_COUPLING) COMPARE_REREAD=1)
	$(call hold_gap_run,flow_no_derate,COMPARE_DERATE=0)
	$(call hold_gap_run,signoff_no_derate,$(SIGNOFF_RC) COMPARE_DERATE=0)
	$(call hold_gap_run,flow_no_crpr,COMPARE_CRPR=0)
	$(call hold_gap_run,signoff_no_crpr,$(SIGNOFF_RC) COMPARE_CRPR=0)
	$(call hold_gap_run,eco_b,COMPARE_SPEF_SLOW=$(HOLD_GAP_RC)/slow_1p08V_125C.spef COMPARE_SPEF_FAST=$(HOLD_GAP_RC)/slow_1p08V_125C.spef)
	$(call hold_gap_run,nominal,COMPARE_SPEF_SLOW=$(HOLD_GAP_SPEF).spef COMPARE_SPEF_FAST=$(HOLD_GAP_SPEF).spef)
	$(call hold_gap_single,slow,$(HOLD_GAP_SPEF)_slow.spef,single_flow_slow)
	$(call hold_gap_single,fast,$(HOLD_GAP_SPEF)_fast.spef,single_flow_fast)
	$(call hold_gap_single,slow,$(HOLD_GAP_RC)/slow_1p08V_125C.spef,single_signoff_slow)
	$(call hold_gap_single,fast,$(HOLD_GAP_RC)/fast_1p32V_m40C.spef,single_signoff_fast)
	$(PYTHON_EXE) flow/hold_gap.py $(HOLD_GAP) > $(HOLD_GAP)/hold_gap.rpt
	@cat $(HOLD_GAP)/totals_slow.rpt $(HOLD_GAP)/totals_fast.rpt $(HOLD_GAP)/hold_gap.rpt

# the project's own layout checks
CHECK_ENV := ROUTED_DEF=$(ROUTED_DEF) VIEWS=$(VIEWS) QT_QPA_PLATFORM=offscreen
checks: $(VIEWS)/$(DESIGN).lef
	$(PYTHON_EXE) tests/layout/hold_area.py $(ROUTED_DEF) $(LEFS)
	$(PYTHON_EXE) tests/layout/no_topmetal2.py $(FINAL_GDS)
	$(CHECK_ENV) SPEF=$(VIEWS)/$(DESIGN)_fast.spef HOLD_UNCERTAINTY=0.06 \
	    openroad -threads 4 -exit tests/layout/sram_hold.tcl
	$(CHECK_ENV) $(PYTHON_EXE) tests/layout/clock_slew.py $(FUNC_SDC) $(SHIFT_SDC)

# IR-drop feed points where the chip's TopMetal2 straps cross the supply pins
# (generated, committed as signoff/power_sources.toml and compared by sign-off)
power-sources: $(BACKEND)/power_sources.toml
$(BACKEND)/power_sources.toml: $(ROUTED_DEF) flow/power_sources.py
	python3 flow/power_sources.py $(ROUTED_DEF) $@

# wire values of the layout stages, fitted to sign-off's extraction of the
# routed layout (generated, committed as flow/rc.tcl)
RC_SPEF ?= build/signoff/$(DESIGN)/parasitics/typ_1p20V_25C.spef
rc-fit: $(ROUTED_DEF)
	{ echo "# generated by flow/rc_fit.py (make rc-fit) from a routed layout and sign-off's"; \
	  echo "# extraction of it with the kit's rules; cuts at the technology LEF's resistance"; \
	  $(PYTHON_EXE) flow/rc_fit.py --def $(ROUTED_DEF) --spef $(RC_SPEF) --lef $(TECH_LEF); } > $(BACKEND)/rc.tcl
	mv $(BACKEND)/rc.tcl $(RC_TCL)

# the worst setup path of each group: every macro's read with its lead and
# clock-to-output, the redirect into the program banks' address, the other
# macro inputs, the window and bypass loops, the ports and the crossings
# $(1) target, $(2) database, $(3) constraints, $(4) ideal or propagated,
# $(5) report, $(6) more settings (planned leads, parasitics)
define path_groups
$(1):
	THREADS=4 STAGE_IN=$(2) FUNC_SDC=$(3) GROUP_CLOCKS=$(4) GROUP_REPORT=$(5) $(6) \
	    $(PNR) flow/path_groups.tcl > $(basename $(5)).log 2>&1 || { tail -20 $(basename $(5)).log; exit 1; }
endef

$(eval $(call path_groups,groups-route,$(ROUTED_ODB),$(FUNC_SDC),propagated,$(BACKEND)/route/reports/path_groups.rpt,GROUP_SPEF_SLOW=$(BACKEND)/route/$(DESIGN)_slow.spef GROUP_SPEF_FAST=$(BACKEND)/route/$(DESIGN)_fast.spef))
