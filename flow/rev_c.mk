# revision C: the 130 MHz grade, built afresh from revision A1's function
# with revision A's stage scripts in a folder of its own

C := build/c
C_SRC := $(C)/src
C_DESIGN := $(C)/design.json
C_PATCHES := $(sort $(wildcard eco/c/*.patch))
C_PERIOD := 7.692
C_FUNC_SDC := constraints/func_c.sdc
C_SHIFT_SDC := constraints/shift_c.sdc
C_CONFIG := signoff/$(DESIGN)_c.toml
C_SIGNOFF := build/signoff/c
C_BACKEND := $(C)/backend
C_ROUTED := $(C_BACKEND)/route/$(DESIGN)
C_FINAL := $(C_BACKEND)/eco/$(DESIGN)
C_GDS := $(C_BACKEND)/eco/gds/$(DESIGN).gds
C_VIEWS := $(C_BACKEND)/views

# Each program bank leads its capture registers by 0.7 to 0.9 ns, where
# the read and the branch redirect into its address balance; the FIFO's
# read port, whose address comes straight from a register, leads by up to
# 0.9 ns; the 256-word macros read in about 5.2 ns and keep their leaves.
C_SRAM_LEADS := *u_bank?.g_512x64.u_macro/A_CLK 0.70 0.90 0.80 0.90 \
                *u_fifo.g_512x32.u_macro/B_CLK 0.60 0.90 0.80 0.90 \
                * none - - -

# The tree fills its nets to the fanout limit, so a pin may find no net
# with a load free on its own branch; it then takes the nearest one of its
# tree in the window.

# Placement density is 0.56 against A's 0.58: at 0.58 C's netlist left five
# to nine gcell edges over the adjusted capacity east of the nonzero-count
# memory, where the captured bundle turns north to the decoder. One edge
# beside coefficient bank 0's south-west corner, where the macro's edge
# halves a gcell, stays over by one track at every density tried; the
# detailed router finds the track, and its violations are the check.
C_PLACE_DENSITY := 0.56
C_MAX_CONGESTED_EDGES := 8

# The tree builder's own skew floor on clk_core is about 90 ps, and routing
# took the registers 0.167 ns apart (0.318 ns at A's 0.15 ns limit). The
# leaves more than 40 ps from the mean arrival are then evened out by the
# size of their driver or a buffer in front of it.
C_MAX_SKEW := 0.05
C_LEAF_WINDOW := 0.08

# C takes A's place in the chip, so its pins are those of A's floorplan.
C_PINS := build/flow/1_floorplan_pins.tcl

C_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(C_DESIGN)'))['files']))")
C_SETTINGS = BUILD=$(C) BACKEND=$(C_BACKEND) PLACED_ODB=$(C)/flow/6_place.odb RTL="$(C_RTL)" \
    FUNC_SDC=$(C_FUNC_SDC) SHIFT_SDC=$(C_SHIFT_SDC) SYNTH_SDC=$(C_FUNC_SDC) \
    CONSTRAINT_SOURCES="$(FUNC_SDC) $(SHIFT_SDC)" CONFIG=$(C_CONFIG) \
    SRAM_LEADS="$(C_SRAM_LEADS)" LEAD_REFERENCE=capture SRAM_TAP_ANYWHERE=1 \
    PLACE_DENSITY=$(C_PLACE_DENSITY) ROUTE_MAX_CONGESTED_EDGES=$(C_MAX_CONGESTED_EDGES) \
    CTS_MAX_SKEW=$(C_MAX_SKEW) CTS_LEAF_WINDOW=$(C_LEAF_WINDOW) PIN_PLACEMENT=$(C_PINS) C_STAGES=1 CORNER_BOX=
C_MAKE = $(MAKE) --no-print-directory $(C_SETTINGS)

# The rules below belong to the calling make only: in the make that runs C's
# stages, A's names (ROUTED_ODB, VIEWS) stand for C's files.
ifndef C_STAGES

.PHONY: c-source c-synth c-place c-floorplan-route c-place-route c-check-floorplan c-early c-equivalence \
        c-cts c-route c-eco c-gds c-image

# A1's patched copy, with C's own patches on top; rtl/ stays as signed off
c-source:
	@flow/stage.sh $(C)/stamps/c_source.stamp $(A1_COPIED) design.json $(A1_PATCHES) $(C_PATCHES) flow/patched_design.py $(C_FUNC_SDC) -- \
	    sh -c 'rm -rf $(C_SRC) && mkdir -p $(C_SRC) && cp -r $(A1_COPIED) $(C_SRC)/ \
	        && for patch in $(A1_PATCHES) $(C_PATCHES); do patch -d $(C_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done \
	        && python3 flow/patched_design.py design.json $(C_SRC) $(C_PERIOD) $(C_FUNC_SDC) > $(C_DESIGN)'

# the stages of revision A with C's sources, constraints, leads and A's pins
$(C_PINS): floorplan ;
c-floorplan-route c-place-route c-check-floorplan c-early c-equivalence c-image c-cts c-route c-place: $(C_PINS)
c-synth: c-source
	@$(C_MAKE) synth
c-place: c-source
	@$(C_MAKE) place
c-floorplan-route: c-source
	@$(C_MAKE) floorplan-route
c-place-route: c-source
	@$(C_MAKE) place-route
c-check-floorplan: c-source
	@$(C_MAKE) check-floorplan
c-early: c-source
	@$(C_MAKE) early
c-equivalence: c-source
	@$(C_MAKE) equivalence
c-image: c-source
	@$(C_MAKE) image
c-cts: c-source
	@$(C_MAKE) cts
c-route: c-source
	@$(C_MAKE) route

# the trial's path groups: at placement with ideal clocks and the planned
# leads, after the tree and after routing with propagated clocks
C_PLANNED_LEADS := *u_bank?.g_512x64.u_macro/A_CLK 0.80 *u_fifo.g_512x32.u_macro/B_CLK 0.80
$(eval $(call path_groups,c-groups-place,$(C)/flow/6_place.odb,$(C_FUNC_SDC),ideal,$(C)/flow/reports/path_groups.rpt,PLANNED_LEADS="$(C_PLANNED_LEADS)"))
$(eval $(call path_groups,c-groups-cts,$(C_BACKEND)/cts/$(DESIGN).odb,$(C_FUNC_SDC),propagated,$(C_BACKEND)/cts/reports/path_groups.rpt,))
$(eval $(call path_groups,c-groups-route,$(C_ROUTED).odb,$(C_FUNC_SDC),propagated,$(C_BACKEND)/route/reports/path_groups.rpt,GROUP_SPEF_SLOW=$(C_ROUTED)_slow.spef GROUP_SPEF_FAST=$(C_ROUTED)_fast.spef))
$(eval $(call path_groups,c-groups-signoff,$(C_FINAL).odb,$(C_FUNC_SDC),propagated,$(C_VIEWS)/path_groups.rpt,GROUP_SPEF_SLOW=$(C_SIGNOFF)/parasitics/slow_1p08V_125C.spef GROUP_SPEF_FAST=$(C_SIGNOFF)/parasitics/fast_1p32V_m40C.spef))

# the files that the stages write, for the rules below
$(C_ROUTED).odb $(C_ROUTED).def $(C_ROUTED).v $(C_ROUTED)_slow.spef $(C_ROUTED)_fast.spef: c-route ;

# the last violations, by ECO on the routed database
# The register leaves of clk_core are evened out by their drivers' size
# against the routing stage's extraction, and what transition, load, hold
# or setup misses remain are repaired; the touched nets are routed again.
C_ECO_HOLD_MARGIN := 0.01
C_ECO_LEAF_ROUNDS := 30
C_ECO_LEAF_LEVELS := 3
$(eval $(call stamp,eco_c,$(C_ROUTED).odb $(C_ROUTED)_slow.spef $(C_ROUTED)_fast.spef flow/eco_c.tcl $(BACKEND_TCL) $(C_FUNC_SDC) $(C_SHIFT_SDC) $(FUNC_SDC) $(SHIFT_SDC) $(LIBS) $(RCX_RULES),$(ROUTE_LAYERS) $(ROUTE_ADJUST) $(DPL_MAX_DISPLACEMENT) $(ECO_SLEW_MARGIN) $(C_ECO_HOLD_MARGIN) $(ECO_MAX_BUFFER_PERCENT) $(C_MAX_CONGESTED_EDGES) $(C_ECO_LEAF_ROUNDS) $(C_ECO_LEAF_LEVELS),$(C_ROUTED).odb $(C_ROUTED)_slow.spef $(C_ROUTED)_fast.spef))

c-eco: $(C_FINAL).odb
$(C_FINAL).def $(C_FINAL).v: $(C_FINAL).odb
$(C_FINAL).odb: $(BACKEND)/stamps/eco_c.hash
	@mkdir -p $(@D)
	THREADS=4 PNR_HOOKS=$(PNR_HOOKS) STAGE_IN=$(C_ROUTED).odb STAGE_OUT=$(C_FINAL) STAGE_REPORTS=$(@D)/reports \
	    FUNC_SDC=$(C_FUNC_SDC) SHIFT_SDC=$(C_SHIFT_SDC) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(C_ECO_HOLD_MARGIN) \
	    ECO_MAX_BUFFER_PERCENT=$(ECO_MAX_BUFFER_PERCENT) ECO_MAX_CONGESTED_EDGES=$(C_MAX_CONGESTED_EDGES) ECO_LEAF_ROUNDS=$(C_ECO_LEAF_ROUNDS) ECO_LEAF_LEVELS=$(C_ECO_LEAF_LEVELS) \
	    $(PNR) flow/eco_c.tcl > $(@D)/eco_c.log 2>&1 || { tail -20 $(@D)/eco_c.log; rm -f $@ $(C_FINAL).def $(C_FINAL).v; exit 1; }
	@cat $(@D)/reports/timing_before.rpt $(@D)/reports/timing.rpt $(@D)/reports/eco_cells.rpt $(@D)/reports/hold_buffers.rpt
	@tail -1 $(@D)/reports/register_leaves.rpt

# GDS and picture
$(eval $(call stamp,gds_c,$(C_FINAL).def flow/gds_merge.py $(LEFS) $(CELL_GDS) $(MACRO_GDS),$(DESIGN),$(C_FINAL).odb))
c-gds: $(C_GDS)
$(C_GDS): $(BACKEND)/stamps/gds_c.hash
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $(C_FINAL).def --top $(DESIGN) \
	    --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --out $@ > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }
	PICTURE_DEF=$(C_FINAL).def PICTURE_PNG=$(@D)/$(DESIGN).png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(PYTHON_EXE) flow/picture.py > $(@D)/picture.log 2>&1 || { cat $(@D)/picture.log; exit 1; }

# revision C's own checks, as revision A's
C_CHECKS := $(C)/checks
C_EQ_DIR := $(C)/equivalence_routed
C_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(C_DESIGN)'))['files']))")

.PHONY: c-checks c-check-spares c-check-scan c-check-reset-x c-check-latency c-equivalence-routed \
        c-power-sources c-check-skew check-base-c signoff-c

c-checks: $(C_VIEWS)/$(DESIGN).lef
	$(PYTHON_EXE) tests/layout/hold_area.py $(C_FINAL).def $(LEFS)
	$(PYTHON_EXE) tests/layout/no_topmetal2.py $(C_GDS)
	ROUTED_DEF=$(C_FINAL).def VIEWS=$(C_VIEWS) FUNC_SDC=$(C_FUNC_SDC) SPEF=$(C_VIEWS)/$(DESIGN)_fast.spef HOLD_UNCERTAINTY=0.06 \
	    QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit tests/layout/sram_hold.tcl
	ROUTED_DEF=$(C_FINAL).def VIEWS=$(C_VIEWS) QT_QPA_PLATFORM=offscreen \
	    $(PYTHON_EXE) tests/layout/clock_slew.py $(C_FUNC_SDC) $(C_SHIFT_SDC)

c-check-spares: $(C_FINAL).def
	$(MAKE) --no-print-directory check-spares ROUTED_DEF=$(C_FINAL).def

c-check-scan: $(C_FINAL).v
	tools/scan_shift.sh $(C_FINAL).v $(C_CHECKS)/scan_shift_routed

c-check-reset-x: c-source
	tools/reset_x.sh $(C_CHECKS)/reset_x $(C_SRC)

c-check-latency: c-source
	DESIGN_JSON=$(C_DESIGN) tools/fifo_latency.sh $(C_CHECKS)/fifo_latency

# equivalence of C's routed netlist with its sources, and of the ECO's
# netlist with the routed one, register by register, since the ECO only
# resizes, adds and moves cells
c-equivalence-routed: $(C_ROUTED).v $(C_FINAL).v c-synth
	@STAGE_SETTINGS='$(call settings,EQ_WALL)' flow/stage.sh $(C)/stamps/equivalence_routed.stamp \
	    $(C_ROUTED).v $(C)/synth/stages $(C_SRC)/rtl $(EQ_JOB_FILES) -- \
	    sh -c '$(EQ_JOB_ENV) $(EQ_JOB) $(C_EQ_DIR) $(C_ROUTED).v $(C)/synth/stages $(C_RTL_FILES) > $(C)/equivalence_job.log 2>&1 \
	        && cd $$(realpath $(C_EQ_DIR)) && $(EQ_RUN) > run.log 2>&1 || { tail -5 run.log; exit 1; }'
	@tail -2 $$(realpath $(C_EQ_DIR))/run.log
	@STAGE_SETTINGS='$(call settings,EQ_WALL)' flow/stage.sh $(C)/stamps/equivalence_eco.stamp \
	    $(C_ROUTED).v $(C_FINAL).v $(EQ_PAIRED) -- \
	    sh -c '$(EQ_JOB_ENV) $(EQ_PAIRED) $(C)/equivalence_eco $(C_ROUTED).v $(C_FINAL).v > $(C)/equivalence_eco.log 2>&1 \
	        || { tail -5 $(C)/equivalence_eco.log; exit 1; }'
	@tail -3 $(C)/equivalence_eco.log

# IR-drop feed points from C's DEF, which sign-off compares with the committed file
c-power-sources: $(C_BACKEND)/power_sources.toml
$(C_BACKEND)/power_sources.toml: $(C_FINAL).def flow/power_sources.py
	python3 flow/power_sources.py $(C_FINAL).def $@

# hand-off views, whose LEF must equal revision A's but for antenna areas
$(eval $(call stamp,views_c,$(C_FINAL).odb $(C_FINAL).v $(C_GDS) $(VIEW_INPUTS) $(C_FUNC_SDC) $(C_SHIFT_SDC) $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/$(DESIGN).lef,$(DESIGN),$(C_FINAL).odb $(C_GDS) $(VIEWS)/$(DESIGN).lef))
$(eval $(call views,$(C_VIEWS),$(C_FINAL).odb,$(C_FINAL).v,$(C_GDS),$(C_FUNC_SDC),$(C_SHIFT_SDC),views_c,$(VIEWS)/$(DESIGN).lef))
views: $(C_VIEWS)/$(DESIGN).lef

# crossing bounds, SRAM clock leads, register skew and port paths on C's own
# sign-off parasitics
C_SIGNOFF_SPEF := $(C_SIGNOFF)/parasitics/slow_1p08V_125C.spef
$(eval $(call stamp,timing_c,$(C_FINAL).odb $(C_SIGNOFF_SPEF) flow/handoff_timing.tcl flow/port_paths.tcl $(C_FUNC_SDC) $(FUNC_SDC) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(FAST_LIB) $(MACRO_FAST_LIBS),$(DESIGN),$(C_FINAL).odb $(C_SIGNOFF_SPEF)))
$(eval $(call timing_reports,$(C_VIEWS),$(C_FINAL).odb,$(C_SIGNOFF_SPEF),$(C_FUNC_SDC),timing_c))
views timing-reports: $(C_VIEWS)/register_skew.rpt

# register skew on clk_core against the specification's 0.15 ns, from the
# report above; a missing line fails, and a miss passes only while
# signoff/pending lists it under c-register-skew
C_MAX_REGISTER_SKEW := 0.15
c-check-skew: $(C_VIEWS)/register_skew.rpt
	@status=0; \
	awk -v limit=$(C_MAX_REGISTER_SKEW) '$$1 == "clk_core" { found = 1; spread = $$5 } \
	    END { if (!found) { print "no clk_core line in $<"; exit 2 } \
	          printf "clk_core register skew %.3f ns, at most %.3f\n", spread, limit; exit (spread > limit) }' $< || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^c-register-skew ' signoff/pending 2>/dev/null; then \
	    echo "missed, and listed in signoff/pending: $$(grep '^c-register-skew ' signoff/pending)"; \
	else exit $$status; fi

# C's routed layout against the digest recorded at its sign-off
C_DIGEST := runs/revision_c.sha256
check-base-c: $(C_FINAL).odb
	sha256sum --check $(C_DIGEST)

signoff-c: c-gds c-power-sources c-checks c-check-spares c-check-scan c-check-reset-x c-check-latency c-equivalence-routed
	signoff run $(C_CONFIG) --out $(C_SIGNOFF) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory c-check-skew c-groups-signoff
	@cat $(C_VIEWS)/path_groups.rpt

endif
