# revision E: A2's function with 2,048 program bundles in two 1024x64
# banks, laid out afresh on A's outline rules with revision A's stage
# scripts in a folder of its own

E_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(E_DESIGN)'))['files']))")
E_CONFIG := signoff/$(DESIGN)_e.toml
E_SIGNOFF := build/signoff/e
E_BACKEND := $(E)/backend
E_PLACED := $(E)/flow/6_place
E_ROUTED := $(E_BACKEND)/route/$(DESIGN)
E_FINAL := $(E_BACKEND)/eco/$(DESIGN)
E_VIEWS := $(E_BACKEND)/views
E_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
E_MACRO_LEFS := $(foreach m,$(E_MACROS),$(SRAM_DIR)/lef/$(m).lef)

# outline: A's width and height grown by the banks' extra area at A's
# utilization, 3,422 sites by 565 rows, with A's keep-out share in the
# north-east corner
E_DIE_WIDTH := 1642.56
E_DIE_HEIGHT := 2135.70
E_KEEPOUT := 985.44 1338.12 1642.56 2135.70

# Two macro columns 73.6 um apart. West: the program banks facing each
# other across the fetch channel, and the FIFO in the north-west corner
# with its pins south to the stream and parser logic. East: the
# nonzero-count memory with its pins north and the parameter memory with
# its pins south across the load/store channel, and the coefficient banks
# facing each other across the coefficient channel, bank 1 against the
# keep-out. The west logic north of bank 0 meets the core through the
# passage between bank 0's north-east corner and coefficient bank 0's
# south-west corner. The parameter memory stands 1.92 um short of the east
# edge: flush with it, its west edge halved a gcell column of the global
# router, and the edge beside its north-west corner read over (run 53).
E_MACRO_PLAN := \
    u_fifo.*                    0.00 1915.93 R0 \
    u_fetch.u_bank1.*           0.00    0.00 MX \
    u_fetch.u_bank0.*           0.00  415.84 R0 \
    u_lsu.u_count.*           858.08    0.00 MX \
    u_lsu.u_param.*          1224.00  200.34 R0 \
    u_coef_asm.g_bank?0?.*    858.08 1020.78 MX \
    u_coef_asm.g_bank?1?.*    858.08 1219.34 R0

# the passage and channels that the floorplan check holds: name, the macro
# west or below, the one east or above, and the least gap across x and
# across y (um, - for none)
E_GAPS := \
    fetch-channel        u_fetch.u_bank1.*      u_fetch.u_bank0.*      -      79.38 \
    column-gap           u_fetch.u_bank1.*      u_lsu.u_count.*        73.6   - \
    passage              u_fetch.u_bank0.*      u_coef_asm.g_bank?0?.* 73.6   268.48 \
    load-store-channel   u_lsu.u_count.*        u_lsu.u_param.*        -      81.56 \
    coefficient-channel  u_coef_asm.g_bank?0?.* u_coef_asm.g_bank?1?.* -      79.78

# pins: the input stream on the west edge below the FIFO, the coefficient
# port at the coefficient channel's east mouth, the header port on the east
# edge between the parameter memory and coefficient bank 0, and clocks,
# resets and scan on the south edge between the columns, where the clock
# roots enter
E_PINS_IN := 1695 1905
E_PINS_COEF := 1143 1216
E_PINS_HDR := 530 880
E_PINS_SOUTH := 792 850

E_SETTINGS = BUILD=$(E) BACKEND=$(E_BACKEND) PLACED_ODB=$(E_PLACED).odb RTL="$(E_RTL)" CONFIG=$(E_CONFIG) \
    MACROS="$(E_MACROS)" DIE_WIDTH=$(E_DIE_WIDTH) DIE_HEIGHT=$(E_DIE_HEIGHT) KEEPOUT="$(E_KEEPOUT)" \
    MACRO_PLAN="$(E_MACRO_PLAN)" FLOORPLAN_GAPS="$(E_GAPS)" \
    PINS_IN="$(E_PINS_IN)" PINS_COEF="$(E_PINS_COEF)" PINS_HDR="$(E_PINS_HDR)" PINS_SOUTH="$(E_PINS_SOUTH)" \
    TM1_GAP="$(E_TM1_GAP)" CORNER_BOX="$(E_CORNER_BOX)" SPARE_DENSE="$(E_SPARE_DENSE)" \
    PLACE_DENSITY=$(E_PLACE_DENSITY) PLACE_OVERFLOW=$(E_PLACE_OVERFLOW) ROUTE_MAX_CONGESTED_EDGES=$(E_MAX_CONGESTED_EDGES) \
    SRAM_LEADS="$(E_SRAM_LEADS)" LEAD_REFERENCE=capture SRAM_TAP_ANYWHERE=1 \
    SETUP_MARGIN=$(E_SETUP_MARGIN) SETUP_SPEND_SLACK=1 SETUP_SIZE_FIRST=1 \
    CTS_MAX_SKEW=$(E_MAX_SKEW) CTS_LEAF_WINDOW=$(E_LEAF_WINDOW) SRAM_OWN_BRANCH="$(E_OWN_BRANCH)" CTS_FIX_TREE=1 \
    ROUTE_LEAF_ROUNDS=$(E_LEAF_ROUNDS) STAGE_SPEF=1 KEEP_MACRO_NETS="$(E_KEEP_NETS)" \
    VIEWS=$(E_BACKEND)/route/views C_STAGES=1 D_STAGES=1 E_STAGES=1
# E's netlist is the reference synthesis of e-synth, so the stages take it
# as it stands (-o synth) rather than synthesize again in the same folder.
E_MAKE = $(MAKE) --no-print-directory -o synth $(E_SETTINGS)
E_OWN_STAGES := e-eco e-gds e-image e-views e-timing e-skew-stages e-groups-eco e-groups-signoff e-checks \
                e-check-spares e-check-scan e-equivalence-routed e-power-sources

# power grid: A's straps over the whole outline but the keep-out; the
# placed route showed no crowding in the strap columns
E_TM1_GAP :=

# placement
# Cells are thinned at the fetch channel's east mouth, where both banks'
# pins turn into the column gap. At 0.58 the route after the tree left one
# or two Metal2 edges west of the parameter memory's north-west corner,
# where its pins' wires turn north; at 0.57 one edge or none is left there
# (run 53). The placer stops at 3% overflow, as in D, so that little logic
# is left over the west column's macros.
E_CORNER_BOX := 784.48 286.46 884.48 465.84
E_SPARE_DENSE := 250 1000 750 1750
E_PLACE_DENSITY := 0.57
E_PLACE_OVERFLOW := 0.03
# The banks' read data are left to repair. Held whole from placement on,
# 13 of them reached capture gates that the global placer had put up to
# 600 um from the pins, 87 fF against the macro's 64 fF (run 56).
E_KEEP_NETS :=

# clock tree and repair
# Each bank's clock pin has a branch of its own whose lead is aimed at
# 0.88 ns, where the bank reads and the redirect into the banks' address
# came out within 0.1 ns of each other after routing; the other macros keep
# A's windows. The tree builder's own limit is C's 0.05 ns, the tree is
# fixed once its leaves are evened out, and the repair behind it is D's.
E_SRAM_LEADS := *u_bank?.g_1024x64.u_macro/A_CLK 0.80 0.95 0.88 0.95 \
                * 0.25 0.45 0.40 0.5
E_PLANNED_LEADS := * 0.40 *u_bank?.g_1024x64.u_macro/A_CLK 0.88
E_OWN_BRANCH := *u_bank?.g_1024x64.u_macro/A_CLK
E_MAX_SKEW := 0.05
E_LEAF_WINDOW := 0.08
# The setup repair behind the tree keeps 0.7 ns in hand, as D's does, and
# the ECO stage's last repair aims at E_ECO_SETUP_MARGIN (0.38 ns) on the
# routing stage's extraction, which reads about 0.07 ns under sign-off's,
# for E's setup goal of 0.42 ns. More in hand behind the tree crowds the
# west column, where a branch net of the tree runs round program bank 0 to
# the leaves north of it and arrives late once rerouted; an ECO margin of
# 0.5 ns touches over 1,500 nets and leaves hundreds of gcell edges
# congested, and 0.38 ns touches under 100.
E_SETUP_MARGIN := 0.7

# routing
# Every trial's route after the tree left up to three gcell edges one
# track over the adjusted capacity, each with free tracks, at bank 0's
# north-east corner or west of the parameter memory, and detailed routing
# ended with no violation each time; up to four go on, and the router's
# violations are the check. The leaves are evened out once more on the
# global route.
E_MAX_CONGESTED_EDGES := 4
E_LEAF_ROUNDS := 30

# floorplan study: cuts across the passage and along the whole column gap
# in E, and across A's window between the nonzero-count memory and
# coefficient bank 0
E_STUDY := build/e_study
E_STUDY_CUTS := --cut passage 821.28 752.30 821.28 1020.78 --cut column-gap 821.28 0 821.28 1338.12
A_STUDY_CUTS := --cut window 761.28 598.50 761.28 922.50

# The second floorplan stands the program banks side by side along the
# south edge, both with their pins north, and the clock and test pins
# between them; the nonzero-count and parameter memories move above bank 0.
E_SOUTH_PLAN := \
    u_fifo.*                    0.00 1915.93 R0 \
    u_fetch.u_bank1.*           0.00    0.00 MX \
    u_fetch.u_bank0.*         858.08    0.00 MX \
    u_lsu.u_count.*           858.08  416.84 MX \
    u_lsu.u_param.*          1225.92  617.18 R0 \
    u_coef_asm.g_bank?0?.*    858.08 1020.78 MX \
    u_coef_asm.g_bank?1?.*    858.08 1219.34 R0
E_SOUTH_GAPS := \
    bank-gap             u_fetch.u_bank1.*      u_fetch.u_bank0.*      73.6   - \
    load-store-channel   u_lsu.u_count.*        u_lsu.u_param.*        -      81.56 \
    coefficient-channel  u_coef_asm.g_bank?0?.* u_coef_asm.g_bank?1?.* -      79.78
E_STUDY_plan :=
E_STUDY_plan-open := CORNER_DENSITY=100
E_STUDY_south := MACRO_PLAN="$(E_SOUTH_PLAN)" FLOORPLAN_GAPS="$(E_SOUTH_GAPS)" CORNER_BOX="784.48 336.46 884.48 436.46" SPARE_REACH=400

ifdef E_STAGES

# path groups at placement with ideal clocks and the planned leads, after
# the tree, and after routing (A's rule, on E's files)
$(eval $(call path_groups,groups-place,$(PLACED).odb,$(FUNC_SDC),ideal,$(FLOW_DIR)/reports/path_groups.rpt,PLANNED_LEADS="$(E_PLANNED_LEADS)"))
groups-place: place
$(eval $(call path_groups,groups-cts,$(CTS_ODB),$(FUNC_SDC),propagated,$(BACKEND)/cts/reports/path_groups.rpt,))
groups-cts: $(CTS_ODB)
groups-route: $(ROUTED_ODB)

# the global route of the placed netlist, its demand across the study's
# cuts and its map
route-study: place
	@mkdir -p $(FLOW_DIR)/study
	@STAGE_IN=$(PLACED).odb STUDY_OUT=$(FLOW_DIR)/study \
	    $(PNR) flow/route_study.tcl > $(FLOW_DIR)/study/route.log 2>&1 || { tail -20 $(FLOW_DIR)/study/route.log; exit 1; }
	@$(PYTHON_EXE) flow/route_demand.py --def $(PLACED).def --guide $(FLOW_DIR)/study/route.guide \
	    --congestion $(FLOW_DIR)/study/congestion.rpt $(E_STUDY_CUTS) --png $(FLOW_DIR)/study/congestion.png --width 300 \
	    > $(FLOW_DIR)/study/demand.rpt || { cat $(FLOW_DIR)/study/demand.rpt; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(FLOW_DIR)/study/route.log
	@cat $(FLOW_DIR)/study/demand.rpt

# The rules below run in E's own make, where A's names (BACKEND, LIBS, LEFS,
# MACRO_GDS) stand for E's folder and memories, and a trial's BACKEND holds
# its own routed and final databases.
E_ROUTED := $(BACKEND)/route/$(DESIGN)
E_FINAL := $(BACKEND)/eco/$(DESIGN)
E_VIEWS := $(BACKEND)/views

# the last violations, by ECO on the routed database: revision C's stage
# script, which evens out the register leaves by their drivers' size
# against the routing stage's extraction, repairs what transition, load,
# hold or setup misses remain and routes the touched nets again
E_ROUTED_SPEFS := $(E_ROUTED)_slow.spef $(E_ROUTED)_fast.spef
E_ECO_HOLD_MARGIN := 0.01
E_ECO_LEAF_ROUNDS := 30
E_ECO_LEAF_LEVELS := 3
E_ECO_SETUP_MARGIN := 0.38
$(E_ROUTED_SPEFS): $(ROUTED_ODB) ;
$(eval $(call stamp,eco_e,$(E_ROUTED).odb $(E_ROUTED_SPEFS) flow/eco_c.tcl $(BACKEND_TCL) $(FUNC_SDC) $(SHIFT_SDC) $(LIBS) $(RCX_RULES),$(ROUTE_LAYERS) $(ROUTE_ADJUST) $(DPL_MAX_DISPLACEMENT) $(ECO_SLEW_MARGIN) $(E_ECO_HOLD_MARGIN) $(ECO_MAX_BUFFER_PERCENT) $(ROUTE_MAX_CONGESTED_EDGES) $(E_ECO_LEAF_ROUNDS) $(E_ECO_LEAF_LEVELS) $(E_ECO_SETUP_MARGIN),$(E_ROUTED).odb $(E_ROUTED_SPEFS)))

.PHONY: $(E_OWN_STAGES)
e-eco: $(E_FINAL).odb
$(E_FINAL).def $(E_FINAL).v $(E_FINAL)_slow.spef: $(E_FINAL).odb
$(E_FINAL).odb: $(BACKEND)/stamps/eco_e.hash
	@mkdir -p $(@D)
	THREADS=4 PNR_HOOKS=$(PNR_HOOKS) STAGE_IN=$(E_ROUTED).odb STAGE_OUT=$(E_FINAL) STAGE_REPORTS=$(@D)/reports \
	    ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(E_ECO_HOLD_MARGIN) ECO_MAX_BUFFER_PERCENT=$(ECO_MAX_BUFFER_PERCENT) \
	    ECO_MAX_CONGESTED_EDGES=$(ROUTE_MAX_CONGESTED_EDGES) ECO_LEAF_ROUNDS=$(E_ECO_LEAF_ROUNDS) ECO_LEAF_LEVELS=$(E_ECO_LEAF_LEVELS) ECO_SETUP_MARGIN=$(E_ECO_SETUP_MARGIN) \
	    $(PNR) flow/eco_c.tcl > $(@D)/eco_e.log 2>&1 || { tail -20 $(@D)/eco_e.log; rm -f $@ $(E_FINAL).def $(E_FINAL).v; exit 1; }
	@cat $(@D)/reports/timing_before.rpt $(@D)/reports/timing.rpt $(@D)/reports/eco_cells.rpt $(@D)/reports/hold_buffers.rpt
	@tail -1 $(@D)/reports/register_leaves.rpt

# GDS and the small picture of the routed layout (generated, committed as
# doc/jambolan_vld_e_layout.png)
E_GDS := $(BACKEND)/eco/gds/$(DESIGN).gds
$(eval $(call stamp,gds_e,$(E_FINAL).def flow/gds_merge.py $(LEFS) $(CELL_GDS) $(MACRO_GDS),$(DESIGN),$(E_FINAL).odb))
e-gds: $(E_GDS)
$(E_GDS): $(BACKEND)/stamps/gds_e.hash
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $(E_FINAL).def --top $(DESIGN) \
	    --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --out $@ > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }
	PICTURE_DEF=$(E_FINAL).def PICTURE_PNG=$(@D)/$(DESIGN).png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(PYTHON_EXE) flow/picture.py > $(@D)/picture.log 2>&1 || { cat $(@D)/picture.log; exit 1; }

e-image: $(E_FINAL).def
	PICTURE_DEF=$(E_FINAL).def PICTURE_PNG=doc/jambolan_vld_e_layout.png PICTURE_WIDTH=360 \
	    $(PYTHON_EXE) flow/picture.py > $(BACKEND)/e_image.log 2>&1 || { cat $(BACKEND)/e_image.log; exit 1; }

# hand-off views: E has pins and a LEF of its own
$(eval $(call stamp,views_e,$(E_FINAL).odb $(E_FINAL).v $(E_GDS) $(VIEW_INPUTS) $(FUNC_SDC) $(SHIFT_SDC),$(DESIGN),$(E_FINAL).odb $(E_GDS)))
$(eval $(call views,$(E_VIEWS),$(E_FINAL).odb,$(E_FINAL).v,$(E_GDS),$(FUNC_SDC),$(SHIFT_SDC),views_e,))

# crossing bounds, SRAM clock leads, register skew and port paths on E's own
# sign-off parasitics, and the path groups on them
E_SIGNOFF_SPEF := $(E_SIGNOFF)/parasitics/slow_1p08V_125C.spef
$(eval $(call stamp,timing_e,$(E_FINAL).odb $(E_SIGNOFF_SPEF) flow/handoff_timing.tcl flow/port_paths.tcl $(FUNC_SDC) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(FAST_LIB) $(MACRO_FAST_LIBS),$(DESIGN),$(E_FINAL).odb $(E_SIGNOFF_SPEF)))
$(eval $(call timing_reports,$(E_VIEWS),$(E_FINAL).odb,$(E_SIGNOFF_SPEF),$(FUNC_SDC),timing_e))
e-views: $(E_VIEWS)/$(DESIGN).lef $(E_VIEWS)/register_skew.rpt
e-timing: $(E_VIEWS)/register_skew.rpt
$(eval $(call path_groups,e-groups-signoff,$(E_FINAL).odb,$(FUNC_SDC),propagated,$(E_VIEWS)/path_groups.rpt,GROUP_SPEF_SLOW=$(E_SIGNOFF)/parasitics/slow_1p08V_125C.spef GROUP_SPEF_FAST=$(E_SIGNOFF)/parasitics/fast_1p32V_m40C.spef))
$(eval $(call path_groups,e-groups-eco,$(E_FINAL).odb,$(FUNC_SDC),propagated,$(BACKEND)/eco/reports/path_groups.rpt,GROUP_SPEF_SLOW=$(E_FINAL)_slow.spef GROUP_SPEF_FAST=$(E_FINAL)_fast.spef))
e-groups-eco: $(E_FINAL).odb

# register skew by the project's report at each step of the trial: after
# the tree on the placement estimate, on the global route before detailed
# routing, after routing and after the ECO on the layout tool's extraction
# $(1) step, $(2) database, $(3) slow parasitics, $(4) prerequisite, $(5) 1
# where the parasitics are a stage's estimate
define skew_step
$(BACKEND)/skew/$(1)/register_skew.rpt: $(4)
	@mkdir -p $$(@D)
	@THREADS=4 ROUTED_ODB=$(2) TIMING_SPEF=$(3) TIMING_ESTIMATE=$(5) TIMING_SDC=$(FUNC_SDC) TIMING_REPORTS=$$(@D) \
	    $(PNR) flow/handoff_timing.tcl > $$(@D)/handoff_timing.log 2>&1 || { tail -20 $$(@D)/handoff_timing.log; exit 1; }
endef
$(eval $(call skew_step,tree,$(CTS_ODB),$(BACKEND)/cts/$(DESIGN)_slow.spef,$(CTS_ODB),1))
$(eval $(call skew_step,global_route,$(BACKEND)/route/reports/global_route.odb,$(BACKEND)/route/reports/global_route_slow.spef,$(ROUTED_ODB),1))
$(eval $(call skew_step,route,$(ROUTED_ODB),$(E_ROUTED)_slow.spef,$(ROUTED_ODB),0))
$(eval $(call skew_step,eco,$(E_FINAL).odb,$(E_FINAL)_slow.spef,$(E_FINAL).odb,0))
E_SKEW_STEPS := tree global_route route eco
e-skew-stages: $(foreach step,$(E_SKEW_STEPS),$(BACKEND)/skew/$(step)/register_skew.rpt)
	@for step in $(E_SKEW_STEPS); do \
	    awk -v step=$$step '$$1 == "clk_core" { printf "%-14s clk_core register skew %.3f ns (%.3f to %.3f)\n", step, $$5, $$3, $$4 }' \
	        $(BACKEND)/skew/$$step/register_skew.rpt; \
	done

# E's own checks, as revision A's
E_CHECKS := $(BUILD)/checks
e-checks: $(E_VIEWS)/$(DESIGN).lef
	$(PYTHON_EXE) tests/layout/hold_area.py $(E_FINAL).def $(LEFS)
	$(PYTHON_EXE) tests/layout/no_topmetal2.py $(E_GDS)
	ROUTED_DEF=$(E_FINAL).def VIEWS=$(E_VIEWS) SPEF=$(E_VIEWS)/$(DESIGN)_fast.spef HOLD_UNCERTAINTY=0.06 \
	    QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit tests/layout/sram_hold.tcl
	ROUTED_DEF=$(E_FINAL).def VIEWS=$(E_VIEWS) QT_QPA_PLATFORM=offscreen \
	    $(PYTHON_EXE) tests/layout/clock_slew.py $(FUNC_SDC) $(SHIFT_SDC)

e-check-spares: $(E_FINAL).def
	$(MAKE) --no-print-directory check-spares ROUTED_DEF=$(E_FINAL).def

e-check-scan: $(E_FINAL).v
	DESIGN_JSON=$(E_DESIGN) tools/scan_shift.sh $(E_FINAL).v $(E_CHECKS)/scan_shift_routed

# equivalence of E's routed netlist with its sources, and of the ECO's
# netlist with the routed one, register by register
E_EQ_DIR := $(BUILD)/equivalence_routed
E_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(E_DESIGN)'))['files']))")
e-equivalence-routed: $(E_ROUTED).v $(E_FINAL).v
	@STAGE_SETTINGS='$(call settings,EQ_WALL)' flow/stage.sh $(BUILD)/stamps/equivalence_routed.stamp \
	    $(E_ROUTED).v $(E_SYNTH_DIR)/stages $(E_SRC)/rtl $(EQ_JOB_FILES) -- \
	    sh -c '$(EQ_JOB_ENV) $(EQ_JOB) $(E_EQ_DIR) $(E_ROUTED).v $(E_SYNTH_DIR)/stages $(E_RTL_FILES) > $(BUILD)/equivalence_job.log 2>&1 \
	        && cd $$(realpath $(E_EQ_DIR)) && $(EQ_RUN) > run.log 2>&1 || { tail -5 run.log; exit 1; }'
	@tail -2 $$(realpath $(E_EQ_DIR))/run.log
	@STAGE_SETTINGS='$(call settings,EQ_WALL)' flow/stage.sh $(BUILD)/stamps/equivalence_eco.stamp \
	    $(E_ROUTED).v $(E_FINAL).v $(EQ_PAIRED) -- \
	    sh -c '$(EQ_JOB_ENV) $(EQ_PAIRED) $(BUILD)/equivalence_eco $(E_ROUTED).v $(E_FINAL).v > $(BUILD)/equivalence_eco.log 2>&1 \
	        || { tail -5 $(BUILD)/equivalence_eco.log; exit 1; }'
	@tail -3 $(BUILD)/equivalence_eco.log

# IR-drop feed points from E's DEF, which sign-off compares with the
# committed signoff/power_sources_e.toml
e-power-sources: $(BACKEND)/eco/power_sources.toml
$(BACKEND)/eco/power_sources.toml: $(E_FINAL).def flow/power_sources.py
	python3 flow/power_sources.py $(E_FINAL).def $@

endif

ifeq ($(C_STAGES)$(D_STAGES)$(E_STAGES),)

.PHONY: e-place e-floorplan-route e-place-route e-check-floorplan e-check-floorplan-selftest e-early e-equivalence \
        e-cts e-route e-study-a e-study-pictures e-check-reset-x e-check-latency e-check-skew check-base-e signoff-e

e-place: e-synth
	@$(E_MAKE) place
e-floorplan-route: e-synth
	@$(E_MAKE) floorplan-route
e-place-route: e-synth
	@$(E_MAKE) place-route
e-check-floorplan: e-synth
	@$(E_MAKE) check-floorplan
e-early: e-synth
	@$(E_MAKE) early
e-equivalence: e-synth
	@$(E_MAKE) equivalence
e-cts: e-synth
	@$(E_MAKE) cts
e-route: e-synth
	@$(E_MAKE) route
e-groups-%: e-synth
	@$(E_MAKE) groups-$*

# The floorplan check must fail on E's placement read with A's settings (on
# the outline, keep-out, macro places and pin edges), and with E's own
# settings but a passage limit above E's passage.
E_TALL_PASSAGE := $(subst 268.48,300,$(E_GAPS))
e-check-floorplan-selftest: e-place
	@mkdir -p $(E)/checks
	@status=0; CHECK_DEF=$(E_PLACED).def MACRO_LEFS="$(E_MACRO_LEFS)" openroad -exit -no_splash -threads $(THREADS) \
	    flow/check_floorplan.tcl > $(E)/checks/check_floorplan_a_settings.rpt 2>&1 || status=$$?; \
	grep '^FAIL' $(E)/checks/check_floorplan_a_settings.rpt | awk '{ print $$2, $$3 }' | sort | uniq -c; \
	if [ $$status -eq 0 ]; then echo "the check passed E's floorplan with A's settings"; exit 1; fi; \
	for expected in '^FAIL outline is 1642.56 by 2135.70 um' '^FAIL instance .* lies in the keep-out' \
	    '^FAIL macro u_lsu.u_count.* is at ' '^FAIL pin in_'; do \
	    grep -q -- "$$expected" $(E)/checks/check_floorplan_a_settings.rpt || { echo "no failure like $$expected"; exit 1; }; \
	done
	@status=0; $(E_MAKE) check-floorplan-run FLOORPLAN_GAPS="$(E_TALL_PASSAGE)" CHECK_REPORT=$(realpath $(E))/checks/check_floorplan_passage.rpt || status=$$?; \
	grep '^FAIL' $(E)/checks/check_floorplan_passage.rpt; \
	if [ $$status -eq 0 ]; then echo "the check passed E's passage under a 300 um limit"; exit 1; fi; \
	grep -q '^FAIL passage is 268.48 um across y, under 300 um' $(E)/checks/check_floorplan_passage.rpt \
	    || { echo "no passage failure"; exit 1; }
	@echo "the floorplan check fails E's floorplan with A's settings and E's passage under a higher limit, as it must"

# E's own stages after routing, run in E's make
$(E_OWN_STAGES): e-synth
	@$(E_MAKE) $@

e-check-reset-x: e-source
	DESIGN_JSON=$(E_DESIGN) tools/reset_x.sh $(E)/checks/reset_x $(E_SRC)

e-check-latency: e-source
	DESIGN_JSON=$(E_DESIGN) tools/fifo_latency.sh $(E)/checks/fifo_latency

# register skew on clk_core against the specification's 0.15 ns, from the
# sign-off report; a missing line fails, and a miss passes only while
# signoff/pending lists it under e-register-skew
E_MAX_REGISTER_SKEW := 0.15
e-check-skew: e-timing
	@status=0; \
	awk -v limit=$(E_MAX_REGISTER_SKEW) '$$1 == "clk_core" { found = 1; spread = $$5 } \
	    END { if (!found) { print "no clk_core line in $(E_VIEWS)/register_skew.rpt"; exit 2 } \
	          printf "clk_core register skew %.3f ns, at most %.3f\n", spread, limit; exit (spread > limit) }' \
	    $(E_VIEWS)/register_skew.rpt || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^e-register-skew ' signoff/pending 2>/dev/null; then \
	    echo "missed, and listed in signoff/pending: $$(grep '^e-register-skew ' signoff/pending)"; \
	else exit $$status; fi

# E's hand-off views and timing reports beside the other revisions'
views timing-reports: e-views

# E's final layout against the digest recorded at its sign-off
E_DIGEST := runs/revision_e.sha256
check-base-e: e-eco
	sha256sum --check $(E_DIGEST)

signoff-e: e-gds e-power-sources e-checks e-check-spares e-check-scan e-check-reset-x e-check-latency e-equivalence-routed
	signoff run $(E_CONFIG) --out $(E_SIGNOFF) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory e-check-skew e-groups-signoff
	@cat $(E_VIEWS)/path_groups.rpt

# each floorplan of the study placed in a folder of its own and judged by
# its global route, and A's placed layout by the same measure
e-study-%: e-synth
	@$(E_MAKE) BUILD=$(E_STUDY)/$* SYNTH_DIR=$(E_SYNTH_DIR) $(E_STUDY_$*) route-study groups-place

# the study's maps of wire demand (generated, committed in doc/)
e-study-pictures: e-study-plan e-study-south e-study-a
	cp $(E_STUDY)/plan/flow/study/congestion.png doc/jambolan_vld_e_route_plan.png
	cp $(E_STUDY)/south/flow/study/congestion.png doc/jambolan_vld_e_route_south.png
	cp $(E_STUDY)/a/congestion.png doc/jambolan_vld_a_route.png

# trials of the stages behind placement, each with a backend folder of its
# own (E_TRIAL_NAME holds its settings, E_TRIAL_TARGETS what it runs)
E_TRIAL_TARGETS ?= cts
# run 53's second box of thinner cells, at bank 0's north-east corner
E_TRIAL_corner := BUILD=$(E_STUDY)/corner SYNTH_DIR=$(E_SYNTH_DIR) PLACED_ODB=$(E_STUDY)/corner/flow/6_place.odb \
    CORNER_BOX="784.48 286.46 884.48 465.84 784.48 702.30 884.48 802.30"
e-trial-%: e-synth
	@$(E_MAKE) BACKEND=$(E_STUDY)/$*/backend $(E_TRIAL_$*) $(E_TRIAL_TARGETS)

e-study-a: $(PLACED_ODB)
	@mkdir -p $(E_STUDY)/a
	@STAGE_IN=$(PLACED_ODB) STUDY_OUT=$(E_STUDY)/a \
	    $(PNR) flow/route_study.tcl > $(E_STUDY)/a/route.log 2>&1 || { tail -20 $(E_STUDY)/a/route.log; exit 1; }
	@$(PYTHON_EXE) flow/route_demand.py --def $(PLACED).def --guide $(E_STUDY)/a/route.guide \
	    --congestion $(E_STUDY)/a/congestion.rpt $(A_STUDY_CUTS) --png $(E_STUDY)/a/congestion.png --width 300 \
	    > $(E_STUDY)/a/demand.rpt || { cat $(E_STUDY)/a/demand.rpt; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(E_STUDY)/a/route.log
	@cat $(E_STUDY)/a/demand.rpt

endif
