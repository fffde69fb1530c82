# revision D: A1's function in the second chip's smaller slot, without the
# keep-out, built afresh with revision A's stage scripts in a folder of its
# own, at A's clocks, budgets, modes, layers and power rules

D := build/d
D_DESIGN := $(A1_DESIGN)
D_CONFIG := signoff/$(DESIGN)_d.toml
D_SIGNOFF := build/signoff/d
D_BACKEND := $(D)/backend
D_PLACED := $(D)/flow/6_place
D_ROUTED := $(D_BACKEND)/route/$(DESIGN)
D_FINAL := $(D_BACKEND)/eco/$(DESIGN)
D_GDS := $(D_BACKEND)/eco/gds/$(DESIGN).gds
D_VIEWS := $(D_BACKEND)/views

# outline: the second chip's slot, 2,632 sites by 434 rows, no keep-out
D_DIE_WIDTH := 1263.36
D_DIE_HEIGHT := 1640.52

# Two macro columns that do not overlap in height. West: the program banks
# facing each other across the fetch channel, the nonzero-count memory with
# its pins north and the parameter memory with its pins south across the
# load/store channel, and the FIFO in the north-west corner with its pins
# south to the stream and parser logic. East: the coefficient banks flush
# with the east edge, facing each other across the coefficient channel. The
# plan put bank 0 at y 925, 326 um above the nonzero-count memory; the
# global route of the placed netlist then crowded between the parameter
# memory's north-east corner and bank 0's south-west corner, the west mouth
# of the window, 126 um high there (13 gcell edges over capacity after the
# tree). The banks stand 40 um higher, which makes that mouth 166 um and
# the window 366 um, and leaves 137 um below the FIFO, where the trial
# showed no crowding (run 42).
D_MACRO_PLAN := \
    u_fifo.*                 0.00 1420.75 R0 \
    u_fetch.u_bank1.*        0.00    0.00 MX \
    u_fetch.u_bank0.*        0.00  270.00 R0 \
    u_lsu.u_count.*          0.00  480.00 MX \
    u_lsu.u_param.*          0.00  680.00 R0 \
    u_coef_asm.g_bank?0?.* 478.88  965.00 MX \
    u_coef_asm.g_bank?1?.* 478.88 1165.00 R0

# pins: the input stream on the west edge below the FIFO, the coefficient
# port at the east mouth of the coefficient channel, the header port on the
# east edge below coefficient bank 0, and clocks, resets and scan on the
# south edge east of the program banks, where the clock roots enter
D_PINS_IN := 1200 1410
D_PINS_COEF := 1090 1160
D_PINS_HDR := 600 920
D_PINS_SOUTH := 800 1250

# A's cell and macro area over the whole core gives 65.0%
D_UTIL_RANGE := 62 68

D_SETTINGS = BUILD=$(D) BACKEND=$(D_BACKEND) PLACED_ODB=$(D_PLACED).odb RTL="$(D_RTL)" CONFIG=$(D_CONFIG) \
    DIE_WIDTH=$(D_DIE_WIDTH) DIE_HEIGHT=$(D_DIE_HEIGHT) KEEPOUT= MACRO_PLAN="$(D_MACRO_PLAN)" \
    PINS_IN="$(D_PINS_IN)" PINS_COEF="$(D_PINS_COEF)" PINS_HDR="$(D_PINS_HDR)" PINS_SOUTH="$(D_PINS_SOUTH)" \
    UTIL_RANGE="$(D_UTIL_RANGE)" TM1_GAP="$(D_TM1_GAP)" SPARE_DENSE="$(D_SPARE_DENSE)" \
    PLACE_DENSITY=$(D_PLACE_DENSITY) PLACE_OVERFLOW=$(D_PLACE_OVERFLOW) ROUTE_MAX_CONGESTED_EDGES=$(D_MAX_CONGESTED_EDGES) \
    SETUP_MARGIN=$(D_SETUP_MARGIN) SETUP_SPEND_SLACK=1 SETUP_SIZE_FIRST=1 \
    CTS_MAX_SKEW=$(D_MAX_SKEW) CTS_LEAF_WINDOW=$(D_LEAF_WINDOW) $(D_TREE) \
    C_STAGES=1 D_STAGES=1 CORNER_BOX="$(D_CORNER_BOX)"
D_MAKE = $(MAKE) --no-print-directory $(D_SETTINGS)
D_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(D_DESIGN)'))['files']))")

# power grid: TopMetal1 straps over the whole outline but one. The strap at
# x 769.6 stands at the window's east mouth, where the routes from the
# window turn to the core; its via stacks down to the rails took the
# Metal2 to Metal5 tracks of its gcell column, which the global route of the
# placed netlist showed over capacity from y 626 to 741. It is left out
# across the window, from the nonzero-count memory to coefficient bank 0;
# the rails there are fed from the straps at x 694.0 and x 845.2.
D_TM1_GAP := 765 598.78 775 965

# spare groups: the grid of A, and between its points over the parser and
# bitstream control west of the coefficient banks
D_SPARE_DENSE := 0 750 500 1250

# At 0.57 the global route leaves 12 gcell edges a track or two over the
# adjusted capacity, seven of them in one gcell column of the channel
# between the coefficient banks; at 0.55 it leaves five, four of them at and
# below bank 0's south-west corner, which D_MAX_CONGESTED_EDGES below admits.
D_PLACE_DENSITY := 0.55

# boxes of thinner cells; empty takes the computed box at the east end of
# the west macro column alone
D_CORNER_BOX :=

# The placer stops at 3% density overflow, not 10%: at 10% it left about
# 230 cells over the west column's macros, where timing pulls the logic
# between the fetch channel and the window, and legalization put them on the
# rows on either side, so that the redirect into the program banks' address
# crossed bank 0 and the nonzero-count memory nine times (-7.4 ns before
# repair). At 3% 13 cells are left there and that path reads -0.30 ns.
D_PLACE_OVERFLOW := 0.03

# The coefficient banks' west edge at x 478.88 halves a gcell column of the
# global router (7.2 um), whose edges there then read a few tracks over the
# adjusted capacity at the banks' corners (up to 2 edges beside bank 1's
# north-west corner in the trial, all with free tracks); the detailed
# router finds the tracks, and its violations are the check, as in C.
D_MAX_CONGESTED_EDGES := 8
# The ECO stage's incremental route reports edges beside the macros where
# usage reaches the adjusted capacity; with scan_en's port buffer it named
# nine, none with usage over capacity, so the ECO admits ten, and the
# detailed router's violations stay the check.
D_ECO_MAX_CONGESTED_EDGES := 10

# Setup repair behind the tree keeps 0.75 ns in hand, sizes cells before it
# buffers and gives the slack beyond the margin back for area. With E's
# tree, 0.7 ns left program bank 0's read into u_fetch.d_bank0 at +0.389 ns
# at sign-off, under D's goal of 0.42 ns, with 33,848 cells without the
# spares; 0.8 ns placed 34,088, over the 34,000 of the target; 0.75 ns
# placed 33,933.
D_SETUP_MARGIN := 0.75

# The tree is E's: the builder's own limit is 0.05 ns, leaves more than
# 40 ps from the mean arrival are evened out by their drivers' size, by
# hanging their drivers (or the clock gate in front of them) on an earlier
# net of the same gating branch, or by a buffer in front of them, the tree
# is fixed before the repairs, so that setup repair cannot resize its
# cells, and the leaves are evened once more on the global route. With the
# builder at 0.15 ns and no fixing or second evening, the leaves spread
# 0.380 ns at sign-off on this placement.
D_MAX_SKEW := 0.05
D_LEAF_WINDOW := 0.08
D_TREE := CTS_FIX_TREE=1 ROUTE_LEAF_ROUNDS=30 STAGE_SPEF=1

# Neither C's rules nor these belong to the make that runs D's stages, where
# A's names stand for D's files.
ifeq ($(C_STAGES)$(D_STAGES),)

.PHONY: d-source d-synth d-place d-floorplan-route d-place-route d-check-floorplan d-check-floorplan-selftest \
        d-early d-equivalence d-image d-cts d-route

# A1's patched copy of the sources
d-source: a1-source

d-synth: d-source
	@$(D_MAKE) synth
d-place: d-source
	@$(D_MAKE) place
d-floorplan-route: d-source
	@$(D_MAKE) floorplan-route
d-place-route: d-source
	@$(D_MAKE) place-route
d-check-floorplan: d-source
	@$(D_MAKE) check-floorplan
d-early: d-source
	@$(D_MAKE) early
d-equivalence: d-source
	@$(D_MAKE) equivalence
d-image: d-source
	@$(D_MAKE) image
d-cts: d-source
	@$(D_MAKE) cts
d-route: d-source
	@$(D_MAKE) route

# The floorplan check must fail on D's placement read with A's settings (on
# its utilization, macro places and orientations and pin edges), and with
# D's own settings but a window limit above D's window.
d-check-floorplan-selftest: d-place
	@mkdir -p $(D)/checks
	@status=0; CHECK_DEF=$(D_PLACED).def openroad -exit -no_splash -threads $(THREADS) flow/check_floorplan.tcl \
	    > $(D)/checks/check_floorplan_a_settings.rpt 2>&1 || status=$$?; \
	grep '^FAIL' $(D)/checks/check_floorplan_a_settings.rpt | awk '{ print $$2, $$3 }' | sort | uniq -c; \
	if [ $$status -eq 0 ]; then echo "the check passed D's floorplan with A's settings"; exit 1; fi; \
	for expected in '^FAIL utilization' '^FAIL macro u_lsu.u_param.* is R0, not MX' '^FAIL macro .* is at ' '^FAIL pin in_'; do \
	    grep -q -- "$$expected" $(D)/checks/check_floorplan_a_settings.rpt || { echo "no failure like $$expected"; exit 1; }; \
	done
	@status=0; $(D_MAKE) check-floorplan-run WINDOW_MIN=400 CHECK_REPORT=$(realpath $(D))/checks/check_floorplan_window.rpt || status=$$?; \
	grep '^FAIL' $(D)/checks/check_floorplan_window.rpt; \
	if [ $$status -eq 0 ]; then echo "the check passed D's window under a 400 um limit"; exit 1; fi; \
	grep -q '^FAIL window is 366.22 um high, under 400 um' $(D)/checks/check_floorplan_window.rpt \
	    || { echo "no window failure"; exit 1; }
	@echo "the floorplan check fails D's floorplan with A's settings and D's window under a higher limit, as it must"

# the trial's path groups: at placement with ideal clocks, after the tree
# and after routing with propagated clocks, and on the final layout with
# sign-off's parasitics
$(eval $(call path_groups,d-groups-place,$(D_PLACED).odb,$(FUNC_SDC),ideal,$(D)/flow/reports/path_groups.rpt,))
$(eval $(call path_groups,d-groups-cts,$(D_BACKEND)/cts/$(DESIGN).odb,$(FUNC_SDC),propagated,$(D_BACKEND)/cts/reports/path_groups.rpt,))
$(eval $(call path_groups,d-groups-route,$(D_ROUTED).odb,$(FUNC_SDC),propagated,$(D_BACKEND)/route/reports/path_groups.rpt,GROUP_SPEF_SLOW=$(D_ROUTED)_slow.spef GROUP_SPEF_FAST=$(D_ROUTED)_fast.spef))
$(eval $(call path_groups,d-groups-signoff,$(D_FINAL).odb,$(FUNC_SDC),propagated,$(D_VIEWS)/path_groups.rpt,GROUP_SPEF_SLOW=$(D_SIGNOFF)/parasitics/slow_1p08V_125C.spef GROUP_SPEF_FAST=$(D_SIGNOFF)/parasitics/fast_1p32V_m40C.spef))

# the files that the stages write, for the rules below
$(D_PLACED).def $(D_PLACED).v: d-place ;
$(D_ROUTED).odb $(D_ROUTED).def $(D_ROUTED).v $(D_ROUTED)_slow.spef $(D_ROUTED)_fast.spef: d-route ;

# the last violations, by ECO on the routed database: revision C's stage
# script, which evens out the register leaves of clk_core by their drivers'
# size against the routing stage's extraction, repairs what transition,
# load, hold or setup misses remain and routes the touched nets again
D_ECO_HOLD_MARGIN := 0.01
D_ECO_LEAF_ROUNDS := 30
D_ECO_LEAF_LEVELS := 3
# Ties more than 50 um from the box of their pins on one macro are replaced
# beside it (flow/eco_c.tcl). Run 56's layout had 14 such ties, from 102 um
# to 1.6 mm away; the one 0.73 mm from coefficient bank 1's A_BM[62:63] gave
# those pins 0.524 ns against the macro's 0.476 ns at the typical corner.
D_ECO_TIE_REACH := 50
# The last repair keeps 0.5 ns of setup in hand, as D1's does, for D's goal
# of 0.42 ns: the routed layout reads +0.116 ns on the layout tool's
# extraction after the ECO stage without it, and +0.471 ns with it.
D_ECO_SETUP_MARGIN := 0.5
# scan_en enters at (842.64, 0.36) um on the south edge and its tree's top
# buffer on the north half stands at (898, 1527) um, so the port's net ran
# 1.5 mm and its far pin saw 1.82 ns against 1.5 ns at sign-off; the ECO
# stage buffers the port's net halfway along it.
D_ECO_PORT_BUFFERS := scan_en
$(eval $(call stamp,eco_d,$(D_ROUTED).odb $(D_ROUTED)_slow.spef $(D_ROUTED)_fast.spef flow/eco_c.tcl $(BACKEND_TCL) $(FUNC_SDC) $(SHIFT_SDC) $(LIBS) $(RCX_RULES),$(ROUTE_LAYERS) $(ROUTE_ADJUST) $(DPL_MAX_DISPLACEMENT) $(ECO_SLEW_MARGIN) $(D_ECO_HOLD_MARGIN) $(ECO_MAX_BUFFER_PERCENT) $(D_ECO_MAX_CONGESTED_EDGES) $(D_ECO_LEAF_ROUNDS) $(D_ECO_LEAF_LEVELS) $(D_ECO_TIE_REACH) $(D_ECO_SETUP_MARGIN) $(D_ECO_PORT_BUFFERS),$(D_ROUTED).odb $(D_ROUTED)_slow.spef $(D_ROUTED)_fast.spef))

.PHONY: d-eco d-gds
d-eco: $(D_FINAL).odb
$(D_FINAL).def $(D_FINAL).v: $(D_FINAL).odb
$(D_FINAL).odb: $(BACKEND)/stamps/eco_d.hash
	@mkdir -p $(@D)
	THREADS=4 PNR_HOOKS=$(PNR_HOOKS) STAGE_IN=$(D_ROUTED).odb STAGE_OUT=$(D_FINAL) STAGE_REPORTS=$(@D)/reports \
	    FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(D_ECO_HOLD_MARGIN) \
	    ECO_MAX_BUFFER_PERCENT=$(ECO_MAX_BUFFER_PERCENT) ECO_MAX_CONGESTED_EDGES=$(D_ECO_MAX_CONGESTED_EDGES) ECO_LEAF_ROUNDS=$(D_ECO_LEAF_ROUNDS) ECO_LEAF_LEVELS=$(D_ECO_LEAF_LEVELS) ECO_TIE_REACH=$(D_ECO_TIE_REACH) ECO_SETUP_MARGIN=$(D_ECO_SETUP_MARGIN) \
	    ECO_PORT_BUFFERS="$(D_ECO_PORT_BUFFERS)" ECO_PORT_BUFFER_CELL=sg13g2_buf_8 \
	    $(PNR) flow/eco_c.tcl > $(@D)/eco_d.log 2>&1 || { tail -20 $(@D)/eco_d.log; rm -f $@ $(D_FINAL).def $(D_FINAL).v; exit 1; }
	@cat $(@D)/reports/timing_before.rpt $(@D)/reports/timing.rpt $(@D)/reports/eco_cells.rpt $(@D)/reports/hold_buffers.rpt
	@tail -1 $(@D)/reports/register_leaves.rpt

# GDS and picture, with no keep-out to draw
$(eval $(call stamp,gds_d,$(D_FINAL).def flow/gds_merge.py $(LEFS) $(CELL_GDS) $(MACRO_GDS),$(DESIGN),$(D_FINAL).odb))
d-gds: $(D_GDS)
$(D_GDS): $(BACKEND)/stamps/gds_d.hash
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $(D_FINAL).def --top $(DESIGN) \
	    --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --out $@ > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }
	KEEPOUT= PICTURE_DEF=$(D_FINAL).def PICTURE_PNG=$(@D)/$(DESIGN).png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(PYTHON_EXE) flow/picture.py > $(@D)/picture.log 2>&1 || { cat $(@D)/picture.log; exit 1; }

# revision D's own checks, as revision A's
D_CHECKS := $(D)/checks
D_EQ_DIR := $(D)/equivalence_routed
D_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(D_DESIGN)'))['files']))")

.PHONY: d-checks d-check-spares d-check-scan d-check-reset-x d-check-latency d-equivalence-routed \
        d-power-sources d-check-skew check-base-d signoff-d

d-checks: $(D_VIEWS)/$(DESIGN).lef
	$(PYTHON_EXE) tests/layout/hold_area.py $(D_FINAL).def $(LEFS)
	$(PYTHON_EXE) tests/layout/no_topmetal2.py $(D_GDS)
	ROUTED_DEF=$(D_FINAL).def VIEWS=$(D_VIEWS) SPEF=$(D_VIEWS)/$(DESIGN)_fast.spef HOLD_UNCERTAINTY=0.06 \
	    QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit tests/layout/sram_hold.tcl
	ROUTED_DEF=$(D_FINAL).def VIEWS=$(D_VIEWS) QT_QPA_PLATFORM=offscreen \
	    $(PYTHON_EXE) tests/layout/clock_slew.py $(FUNC_SDC) $(SHIFT_SDC)

d-check-spares: $(D_FINAL).def
	$(MAKE) --no-print-directory check-spares ROUTED_DEF=$(D_FINAL).def

d-check-scan: $(D_FINAL).v
	tools/scan_shift.sh $(D_FINAL).v $(D_CHECKS)/scan_shift_routed

d-check-reset-x: d-source
	tools/reset_x.sh $(D_CHECKS)/reset_x $(A1_SRC)

d-check-latency: d-source
	DESIGN_JSON=$(D_DESIGN) tools/fifo_latency.sh $(D_CHECKS)/fifo_latency

# equivalence of D's routed netlist with its sources, and of the ECO's
# netlist with the routed one, register by register
d-equivalence-routed: $(D_ROUTED).v $(D_FINAL).v d-synth
	@STAGE_SETTINGS='$(call settings,EQ_WALL)' flow/stage.sh $(D)/stamps/equivalence_routed.stamp \
	    $(D_ROUTED).v $(D)/synth/stages $(A1_SRC)/rtl $(EQ_JOB_FILES) -- \
	    sh -c '$(EQ_JOB_ENV) $(EQ_JOB) $(D_EQ_DIR) $(D_ROUTED).v $(D)/synth/stages $(D_RTL_FILES) > $(D)/equivalence_job.log 2>&1 \
	        && cd $$(realpath $(D_EQ_DIR)) && $(EQ_RUN) > run.log 2>&1 || { tail -5 run.log; exit 1; }'
	@tail -2 $$(realpath $(D_EQ_DIR))/run.log
	@STAGE_SETTINGS='$(call settings,EQ_WALL)' flow/stage.sh $(D)/stamps/equivalence_eco.stamp \
	    $(D_ROUTED).v $(D_FINAL).v $(EQ_PAIRED) -- \
	    sh -c '$(EQ_JOB_ENV) $(EQ_PAIRED) $(D)/equivalence_eco $(D_ROUTED).v $(D_FINAL).v > $(D)/equivalence_eco.log 2>&1 \
	        || { tail -5 $(D)/equivalence_eco.log; exit 1; }'
	@tail -3 $(D)/equivalence_eco.log

# IR-drop feed points from D's DEF, which sign-off compares with the
# committed signoff/power_sources_d.toml
d-power-sources: $(D_BACKEND)/power_sources.toml
$(D_BACKEND)/power_sources.toml: $(D_FINAL).def flow/power_sources.py
	python3 flow/power_sources.py $(D_FINAL).def $@

# hand-off views: D has pins and a LEF of its own
$(eval $(call stamp,views_d,$(D_FINAL).odb $(D_FINAL).v $(D_GDS) $(VIEW_INPUTS) $(FUNC_SDC) $(SHIFT_SDC),$(DESIGN),$(D_FINAL).odb $(D_GDS)))
$(eval $(call views,$(D_VIEWS),$(D_FINAL).odb,$(D_FINAL).v,$(D_GDS),$(FUNC_SDC),$(SHIFT_SDC),views_d,))
views: $(D_VIEWS)/$(DESIGN).lef

# crossing bounds, SRAM clock leads, register skew and port paths on D's own
# sign-off parasitics
D_SIGNOFF_SPEF := $(D_SIGNOFF)/parasitics/slow_1p08V_125C.spef
$(eval $(call stamp,timing_d,$(D_FINAL).odb $(D_SIGNOFF_SPEF) flow/handoff_timing.tcl flow/port_paths.tcl $(FUNC_SDC) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(FAST_LIB) $(MACRO_FAST_LIBS),$(DESIGN),$(D_FINAL).odb $(D_SIGNOFF_SPEF)))
$(eval $(call timing_reports,$(D_VIEWS),$(D_FINAL).odb,$(D_SIGNOFF_SPEF),$(FUNC_SDC),timing_d))
views timing-reports: $(D_VIEWS)/register_skew.rpt

# register skew on clk_core against the specification's 0.15 ns, from the
# report above; a missing line fails, and a miss passes only while
# signoff/pending lists it under d-register-skew
D_MAX_REGISTER_SKEW := 0.15
d-check-skew: $(D_VIEWS)/register_skew.rpt
	@status=0; \
	awk -v limit=$(D_MAX_REGISTER_SKEW) '$$1 == "clk_core" { found = 1; spread = $$5 } \
	    END { if (!found) { print "no clk_core line in $<"; exit 2 } \
	          printf "clk_core register skew %.3f ns, at most %.3f\n", spread, limit; exit (spread > limit) }' $< || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^d-register-skew ' signoff/pending 2>/dev/null; then \
	    echo "missed, and listed in signoff/pending: $$(grep '^d-register-skew ' signoff/pending)"; \
	else exit $$status; fi

# D's final layout against the digest recorded at its sign-off
D_DIGEST := runs/revision_d.sha256
check-base-d: $(D_FINAL).odb
	sha256sum --check $(D_DIGEST)

# the small pictures of the routed layouts in doc/ (generated, committed):
# revision A's, C's, D's, C1's and D1's, with no keep-out to draw in D and D1
# (C1's and D1's layouts are named as prerequisites in revisions.mk)
readme-picture: $(ROUTED_DEF) $(C_FINAL).def $(D_FINAL).def
	PICTURE_DEF=$(ROUTED_DEF) PICTURE_PNG=doc/jambolan_vld_layout.png PICTURE_WIDTH=360 \
	    $(PYTHON_EXE) flow/picture.py > $(BACKEND)/readme_picture.log 2>&1 || { cat $(BACKEND)/readme_picture.log; exit 1; }
	PICTURE_DEF=$(C_FINAL).def PICTURE_PNG=doc/jambolan_vld_c_layout.png PICTURE_WIDTH=360 \
	    $(PYTHON_EXE) flow/picture.py > $(BACKEND)/readme_picture_c.log 2>&1 || { cat $(BACKEND)/readme_picture_c.log; exit 1; }
	KEEPOUT= PICTURE_DEF=$(D_FINAL).def PICTURE_PNG=doc/jambolan_vld_d_layout.png PICTURE_WIDTH=360 \
	    $(PYTHON_EXE) flow/picture.py > $(BACKEND)/readme_picture_d.log 2>&1 || { cat $(BACKEND)/readme_picture_d.log; exit 1; }
	PICTURE_DEF=$(C1_FINAL).def PICTURE_PNG=doc/jambolan_vld_c1_layout.png PICTURE_WIDTH=360 \
	    $(PYTHON_EXE) flow/picture.py > $(BACKEND)/readme_picture_c1.log 2>&1 || { cat $(BACKEND)/readme_picture_c1.log; exit 1; }
	KEEPOUT= PICTURE_DEF=$(D1_FINAL).def PICTURE_PNG=doc/jambolan_vld_d1_layout.png PICTURE_WIDTH=360 \
	    $(PYTHON_EXE) flow/picture.py > $(BACKEND)/readme_picture_d1.log 2>&1 || { cat $(BACKEND)/readme_picture_d1.log; exit 1; }

signoff-d: d-gds d-power-sources d-checks d-check-spares d-check-scan d-check-reset-x d-check-latency d-equivalence-routed
	signoff run $(D_CONFIG) --out $(D_SIGNOFF) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory d-check-skew d-groups-signoff
	@cat $(D_VIEWS)/path_groups.rpt

endif
