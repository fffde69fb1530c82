# revisions A1, A2, C1 and D1, each laid out afresh from its own patched
# copy by the stages of revision A, C or D in a folder of its own, and B and
# B1 by B's ECO on A1's and A2's final databases

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

BANK_ENABLE_PINS := u_fetch.u_bank0.g_512x64.u_macro/A_MEN u_fetch.u_bank1.g_512x64.u_macro/A_MEN

# the project's own layout checks of a final layout: hold buffers, TopMetal2,
# SRAM input hold with 60 ps of uncertainty and clock-pin slew
# $(1) target, $(2) DEF, $(3) GDS, $(4) views, $(5) functional and $(6) shift constraints
define layout_checks
.PHONY: $(1)
$(1): $(4)/$(DESIGN).lef
	$(PYTHON_EXE) tests/layout/hold_area.py $(2) $(LEFS)
	$(PYTHON_EXE) tests/layout/no_topmetal2.py $(3)
	ROUTED_DEF=$(2) VIEWS=$(4) FUNC_SDC=$(5) SPEF=$(4)/$(DESIGN)_fast.spef HOLD_UNCERTAINTY=0.06 \
	    QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit tests/layout/sram_hold.tcl
	ROUTED_DEF=$(2) VIEWS=$(4) QT_QPA_PLATFORM=offscreen \
	    $(PYTHON_EXE) tests/layout/clock_slew.py $(5) $(6)
endef

# setup, hold and transition at both program banks' A_MEN on a revision's
# sign-off parasitics, each corner in a session of its own
# $(1) views, $(2) final database, $(3) sign-off folder, $(4) functional constraints, $(5) timing stamp
define bank_enable_report
$(1)/bank_enable_pins.rpt: $(BACKEND)/stamps/$(5).hash flow/pin_timing.tcl
	@mkdir -p $$(@D)
	THREADS=4 PIN_CORNER=slow PIN_LIBS="$(SLOW_LIB) $(MACRO_SLOW_LIBS)" ROUTED_ODB=$(2) PIN_SPEF=$(3)/parasitics/slow_1p08V_125C.spef \
	    TIMING_SDC=$(4) PIN_NAMES='$(BANK_ENABLE_PINS)' PIN_REPORT=$$@.slow \
	    $(PNR) flow/pin_timing.tcl > $$(@D)/bank_enable_pins_slow.log 2>&1 || { tail -5 $$(@D)/bank_enable_pins_slow.log; exit 1; }
	THREADS=4 PIN_CORNER=fast PIN_LIBS="$(FAST_LIB) $(MACRO_FAST_LIBS)" ROUTED_ODB=$(2) PIN_SPEF=$(3)/parasitics/fast_1p32V_m40C.spef \
	    TIMING_SDC=$(4) PIN_NAMES='$(BANK_ENABLE_PINS)' PIN_REPORT=$$@.fast \
	    $(PNR) flow/pin_timing.tcl > $$(@D)/bank_enable_pins_fast.log 2>&1 || { tail -5 $$(@D)/bank_enable_pins_fast.log; exit 1; }
	{ cat $$@.slow; tail -n +2 $$@.fast; } > $$@
	@rm -f $$@.slow $$@.fast
	@cat $$@
views timing-reports: $(1)/bank_enable_pins.rpt
endef

# A revision NAME is described by these variables, then built by the
# template below:
#   NAME                  its folder
#   NAME_DESIGN, NAME_SRC its design description and patched copy
#   NAME_SOURCE           what its stages need first: the copy, or the reference synthesis they take as it stands
#   NAME_PINS             the pins file that its floorplan reads
#   NAME_MAKE             the make that runs its stages, with its base flow's settings
#   NAME_FUNC_SDC, NAME_SHIFT_SDC, NAME_CONSTRAINT_SOURCES   its constraints and the files they read
#   NAME_ECO              the revision (C or D) whose ECO stage and settings it takes after routing, or empty
#   NAME_LEF              the hand-off LEF that its own must equal but for antenna areas
#   NAME_KEEPOUT          the keep-out of its picture
#   NAME_FUNCTION_CHECKS  the checks of its function that its sign-off runs first
#   NAME_BANK_ENABLE      1 where it has A2's program-bank enable
#   NAME_SKEW_CHECK       1 where its sign-off checks register skew, as C's and D's do

# $(1) name, $(2) its variables' prefix
define revision
$(2)_BACKEND := $$($(2))/backend
$(2)_ROUTED := $$($(2)_BACKEND)/route/$(DESIGN)
$(2)_FINAL := $$(if $$($(2)_ECO),$$($(2)_BACKEND)/eco/$(DESIGN),$$($(2)_ROUTED))
$(2)_GDS := $$(if $$($(2)_ECO),$$($(2)_BACKEND)/eco,$$($(2)_BACKEND))/gds/$(DESIGN).gds
$(2)_VIEWS := $$($(2)_BACKEND)/views
$(2)_CONFIG := signoff/$(DESIGN)_$(1).toml
$(2)_SIGNOFF := build/signoff/$(1)
$(2)_SIGNOFF_SPEF := $$($(2)_SIGNOFF)/parasitics/slow_1p08V_125C.spef

# the stages of the base flow in the revision's own make
$(2)_STAGES := floorplan place cts route floorplan-route place-route check-floorplan early equivalence image
.PHONY: $$(addprefix $(1)-,$$($(2)_STAGES)) $(1)-gds gds-$(1) $(1)-power-sources $(1)-checks $(1)-check-spares \
        check-spares-$(1) $(1)-check-scan check-scan-$(1) $(1)-equivalence-routed eco-$(1)-equivalence $(1)-views \
        check-base-$(1) signoff-$(1)
$$(addprefix $(1)-,$$($(2)_STAGES)): $$($(2)_SOURCE) $$($(2)_PINS)
	@$$($(2)_MAKE) $$(patsubst $(1)-%,%,$$@)

$$($(2)_ROUTED).odb $$($(2)_ROUTED).def $$($(2)_ROUTED).v $$($(2)_ROUTED)_slow.spef $$($(2)_ROUTED)_fast.spef: $(1)-route ;

ifneq ($$($(2)_ECO),)
# the last violations, by the base's ECO on the routed database
$$(eval $$(call stamp,eco_$(1),$$($(2)_ROUTED).odb $$($(2)_ROUTED)_slow.spef $$($(2)_ROUTED)_fast.spef flow/eco_c.tcl $(BACKEND_TCL) $$($(2)_FUNC_SDC) $$($(2)_SHIFT_SDC) $$($(2)_CONSTRAINT_SOURCES) $(LIBS) $(RCX_RULES),$(ROUTE_LAYERS) $(ROUTE_ADJUST) $(DPL_MAX_DISPLACEMENT) $(ECO_SLEW_MARGIN) $$($$($(2)_ECO)_ECO_HOLD_MARGIN) $(ECO_MAX_BUFFER_PERCENT) $$(or $$($$($(2)_ECO)_ECO_MAX_CONGESTED_EDGES),$$($$($(2)_ECO)_MAX_CONGESTED_EDGES)) $$(or $$($(2)_ECO_LEAF_ROUNDS),$$($$($(2)_ECO)_ECO_LEAF_ROUNDS)) $$(or $$($(2)_ECO_LEAF_LEVELS),$$($$($(2)_ECO)_ECO_LEAF_LEVELS)) $$($(2)_ECO_SETUP_MARGIN) $$($(2)_ECO_PORT_BUFFERS),$$($(2)_ROUTED).odb $$($(2)_ROUTED)_slow.spef $$($(2)_ROUTED)_fast.spef))

.PHONY: $(1)-eco eco-$(1) $(1)-equivalence-eco
$(1)-eco eco-$(1): $$($(2)_FINAL).odb
$$($(2)_FINAL).def $$($(2)_FINAL).v: $$($(2)_FINAL).odb
$$($(2)_FINAL).odb: $(BACKEND)/stamps/eco_$(1).hash
	@mkdir -p $$(@D)
	THREADS=4 PNR_HOOKS=$(PNR_HOOKS) STAGE_IN=$$($(2)_ROUTED).odb STAGE_OUT=$$($(2)_FINAL) STAGE_REPORTS=$$(@D)/reports \
	    FUNC_SDC=$$($(2)_FUNC_SDC) SHIFT_SDC=$$($(2)_SHIFT_SDC) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	    ECO_HOLD_MARGIN=$$($$($(2)_ECO)_ECO_HOLD_MARGIN) ECO_MAX_BUFFER_PERCENT=$(ECO_MAX_BUFFER_PERCENT) \
	    ECO_MAX_CONGESTED_EDGES=$$(or $$($$($(2)_ECO)_ECO_MAX_CONGESTED_EDGES),$$($$($(2)_ECO)_MAX_CONGESTED_EDGES)) ECO_LEAF_ROUNDS=$$(or $$($(2)_ECO_LEAF_ROUNDS),$$($$($(2)_ECO)_ECO_LEAF_ROUNDS)) \
	    ECO_LEAF_LEVELS=$$(or $$($(2)_ECO_LEAF_LEVELS),$$($$($(2)_ECO)_ECO_LEAF_LEVELS)) ECO_SETUP_MARGIN=$$($(2)_ECO_SETUP_MARGIN) \
	    ECO_PORT_BUFFERS="$$($(2)_ECO_PORT_BUFFERS)" ECO_PORT_BUFFER_CELL=sg13g2_buf_8 \
	    $(PNR) flow/eco_c.tcl > $$(@D)/eco_$(1).log 2>&1 || { tail -20 $$(@D)/eco_$(1).log; rm -f $$@ $$($(2)_FINAL).def $$($(2)_FINAL).v; exit 1; }
	@cat $$(@D)/reports/timing_before.rpt $$(@D)/reports/timing.rpt $$(@D)/reports/eco_cells.rpt $$(@D)/reports/hold_buffers.rpt
	@tail -1 $$(@D)/reports/register_leaves.rpt

# the ECO's netlist against the routed one, register by register, since the
# ECO only resizes, adds and moves cells
$(1)-equivalence-routed: $(1)-equivalence-eco
$(1)-equivalence-eco: $$($(2)_ROUTED).v $$($(2)_FINAL).v
	@STAGE_SETTINGS='$$(call settings,EQ_WALL)' flow/stage.sh $$($(2))/stamps/equivalence_eco.stamp \
	    $$($(2)_ROUTED).v $$($(2)_FINAL).v $(EQ_PAIRED) -- \
	    sh -c '$(EQ_JOB_ENV) $(EQ_PAIRED) $$($(2))/equivalence_eco $$($(2)_ROUTED).v $$($(2)_FINAL).v > $$($(2))/equivalence_eco.log 2>&1 \
	        || { tail -5 $$($(2))/equivalence_eco.log; exit 1; }'
	@tail -3 $$($(2))/equivalence_eco.log
endif

# GDS and picture
$$(eval $$(call stamp,gds_$(1),$$($(2)_FINAL).def flow/gds_merge.py $(LEFS) $(CELL_GDS) $(MACRO_GDS),$(DESIGN),$$($(2)_FINAL).odb))
$(1)-gds gds-$(1): $$($(2)_GDS)
$$($(2)_GDS): $(BACKEND)/stamps/gds_$(1).hash
	@mkdir -p $$(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $$($(2)_FINAL).def --top $(DESIGN) \
	    --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --out $$@ > $$(@D)/gds.log 2>&1 || { cat $$(@D)/gds.log; rm -f $$@; exit 1; }
	KEEPOUT="$$($(2)_KEEPOUT)" PICTURE_DEF=$$($(2)_FINAL).def PICTURE_PNG=$$(@D)/$(DESIGN).png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(PYTHON_EXE) flow/picture.py > $$(@D)/picture.log 2>&1 || { cat $$(@D)/picture.log; exit 1; }

# IR-drop feed points from the final DEF, which sign-off compares with the committed file
$(1)-power-sources: $$($(2)_BACKEND)/power_sources.toml
$$($(2)_BACKEND)/power_sources.toml: $$($(2)_FINAL).def flow/power_sources.py
	python3 flow/power_sources.py $$($(2)_FINAL).def $$@

# the project's own checks, as revision A's
$$(eval $$(call layout_checks,$(1)-checks,$$($(2)_FINAL).def,$$($(2)_GDS),$$($(2)_VIEWS),$$($(2)_FUNC_SDC),$$($(2)_SHIFT_SDC)))

$(1)-check-spares check-spares-$(1): $$($(2)_FINAL).def
	$(MAKE) --no-print-directory check-spares ROUTED_DEF=$$($(2)_FINAL).def

$(1)-check-scan check-scan-$(1): $$($(2)_FINAL).v
	DESIGN_JSON=$$($(2)_DESIGN) tools/scan_shift.sh $$($(2)_FINAL).v $$($(2))/checks/scan_shift_routed

# equivalence of the routed netlist with the revision's sources
eco-$(1)-equivalence: $(1)-equivalence-routed
$(1)-equivalence-routed: $$($(2)_ROUTED).v
	@STAGE_SETTINGS='$$(call settings,EQ_WALL)' flow/stage.sh $$($(2))/stamps/equivalence_routed.stamp \
	    $$($(2)_ROUTED).v $$($(2))/synth/stages $$($(2)_SRC)/rtl $(EQ_JOB_FILES) -- \
	    sh -c '$(EQ_JOB_ENV) $(EQ_JOB) $$($(2))/equivalence_routed $$($(2)_ROUTED).v $$($(2))/synth/stages $$(call design_files,$$($(2)_DESIGN)) \
	        > $$($(2))/equivalence_job.log 2>&1 && cd $$$$(realpath $$($(2))/equivalence_routed) && $(EQ_RUN) > run.log 2>&1 || { tail -5 run.log; exit 1; }'
	@tail -2 $$$$(realpath $$($(2))/equivalence_routed)/run.log

# hand-off views
$$(eval $$(call stamp,views_$(1),$$($(2)_FINAL).odb $$($(2)_FINAL).v $$($(2)_GDS) $(VIEW_INPUTS) $$($(2)_FUNC_SDC) $$($(2)_SHIFT_SDC) $$($(2)_CONSTRAINT_SOURCES) $$($(2)_LEF),$(DESIGN),$$($(2)_FINAL).odb $$($(2)_GDS) $$($(2)_LEF)))
$$(eval $$(call views,$$($(2)_VIEWS),$$($(2)_FINAL).odb,$$($(2)_FINAL).v,$$($(2)_GDS),$$($(2)_FUNC_SDC),$$($(2)_SHIFT_SDC),views_$(1),$$($(2)_LEF)))

# crossing bounds, SRAM clock leads, register skew and port paths on the
# revision's own sign-off parasitics
$$(eval $$(call stamp,timing_$(1),$$($(2)_FINAL).odb $$($(2)_SIGNOFF_SPEF) flow/handoff_timing.tcl flow/port_paths.tcl $$($(2)_FUNC_SDC) $$($(2)_CONSTRAINT_SOURCES) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(FAST_LIB) $(MACRO_FAST_LIBS),$(DESIGN),$$($(2)_FINAL).odb $$($(2)_SIGNOFF_SPEF)))
$$(eval $$(call timing_reports,$$($(2)_VIEWS),$$($(2)_FINAL).odb,$$($(2)_SIGNOFF_SPEF),$$($(2)_FUNC_SDC),timing_$(1)))
$(1)-views views: $$($(2)_VIEWS)/$(DESIGN).lef
$(1)-views views timing-reports: $$($(2)_VIEWS)/register_skew.rpt
ifneq ($$($(2)_BANK_ENABLE),)
$$(eval $$(call bank_enable_report,$$($(2)_VIEWS),$$($(2)_FINAL).odb,$$($(2)_SIGNOFF),$$($(2)_FUNC_SDC),timing_$(1)))
$(1)-views: $$($(2)_VIEWS)/bank_enable_pins.rpt
endif

ifneq ($$($(2)_SKEW_CHECK),)
# register skew on clk_core against the specification's 0.15 ns; a missing
# line fails, and a miss passes only while signoff/pending lists it under
# NAME-register-skew
.PHONY: $(1)-check-skew
$(1)-check-skew: $$($(2)_VIEWS)/register_skew.rpt
	@status=0; \
	awk -v limit=0.15 '$$$$1 == "clk_core" { found = 1; spread = $$$$5 } \
	    END { if (!found) { print "no clk_core line in $$<"; exit 2 } \
	          printf "clk_core register skew %.3f ns, at most %.3f\n", spread, limit; exit (spread > limit) }' $$< || status=$$$$?; \
	if [ $$$$status -eq 1 ] && grep -q '^$(1)-register-skew ' signoff/pending 2>/dev/null; then \
	    echo "missed, and listed in signoff/pending: $$$$(grep '^$(1)-register-skew ' signoff/pending)"; \
	else exit $$$$status; fi

$$(eval $$(call path_groups,$(1)-groups-signoff,$$($(2)_FINAL).odb,$$($(2)_FUNC_SDC),propagated,$$($(2)_VIEWS)/path_groups.rpt,GROUP_SPEF_SLOW=$$($(2)_SIGNOFF)/parasitics/slow_1p08V_125C.spef GROUP_SPEF_FAST=$$($(2)_SIGNOFF)/parasitics/fast_1p32V_m40C.spef))
endif

# the final layout against the digest recorded at its sign-off
check-base-$(1): $$($(2)_FINAL).odb
	sha256sum --check runs/revision_$(1).sha256

signoff-$(1): $(1)-gds $(1)-power-sources $(1)-checks $(1)-check-spares $(1)-check-scan $$($(2)_FUNCTION_CHECKS) $(1)-equivalence-routed
	signoff run $$($(2)_CONFIG) --out $$($(2)_SIGNOFF) $$(SIGNOFF_FLAGS)
	$$(if $$($(2)_SKEW_CHECK),$(MAKE) --no-print-directory $(1)-check-skew $(1)-groups-signoff)
	$$(if $$($(2)_SKEW_CHECK),@cat $$($(2)_VIEWS)/path_groups.rpt)
endef

# The rules below belong to the calling make only: in the makes that run the
# revisions' stages, A's names stand for the revision's files.
ifeq ($(C_STAGES)$(D_STAGES)$(E_STAGES),)

A_PINS := $(C_PINS)

# A1 and A2: A's stages, settings, floorplan and pins. A's flow ends at
# routing. The stages take the reference synthesis of a1-synth or a2-synth
# (-o synth), whose folder is their own synthesis folder.
A1_SOURCE := a1-synth
A1_PINS := $(A_PINS)
# A1's tree put the parameter memory's clock pin on a net 490 um away whose
# driver the builder had made a sg13g2_buf_1, and the pin saw 0.632 ns
# against the macro's 0.595 ns at the slow corner (run 56), so the drivers
# of its SRAM clock pins are sized up to drive 8.
A1_SETTINGS = BUILD=$(A1) BACKEND=$(A1_BACKEND) PLACED_ODB=$(A1)/flow/6_place.odb RTL="$(call design_files,$(A1_DESIGN))" \
    CONFIG=$(A1_CONFIG) PIN_PLACEMENT=$(A_PINS) SRAM_TAP_MIN_DRIVE=8 C_STAGES=1 D_STAGES=1 CORNER_BOX=
A1_MAKE = $(MAKE) --no-print-directory -o synth $(A1_SETTINGS)
A1_FUNC_SDC := $(FUNC_SDC)
A1_SHIFT_SDC := $(SHIFT_SDC)
A1_CONSTRAINT_SOURCES :=
# A1's routed layout left two SCE pins of the stream reset synchronizer at
# 1.546 ns against 1.5 ns at the slow corner (run 56), so it takes C's last
# ECO stage, which repairs the test inputs' transitions
A1_ECO := C
A1_LEF := $(VIEWS)/$(DESIGN).lef
A1_KEEPOUT := $(KEEPOUT)
A1_FUNCTION_CHECKS := check-reset-x-a1 check-latency-a1
A1_BANK_ENABLE :=
A1_SKEW_CHECK := 1

A2_SOURCE := a2-synth
A2_PINS := $(A_PINS)
# A2's tree and the repair behind it are E's: the builder's own limit is
# 0.05 ns, leaves more than 80 ps from the mean are evened out, the tree is
# fixed before the repairs, the leaves are evened once more on the global
# route, and the setup repair sizes first and gives slack beyond 0.7 ns
# back for area. With A's tree and repair A2 placed 34,507 cells without
# the spares against its 34,000 and its leaves spread 0.242 ns at sign-off
# (run 56); this way the trial placed 33,915 and its leaves spread 0.170 ns
# on the routing stage's extraction (run 57). A 50 ps window at the tree
# left one gcell edge over on the global route.
A2_TREE := CTS_MAX_SKEW=0.05 CTS_LEAF_WINDOW=0.08 CTS_FIX_TREE=1 ROUTE_LEAF_ROUNDS=30 STAGE_SPEF=1 \
    SETUP_MARGIN=0.7 SETUP_SPEND_SLACK=1 SETUP_SIZE_FIRST=1
# A2 is placed at a density of 0.56, as C is: at A's 0.58 its global route
# leaves one Metal2 edge west of coefficient bank 0 a track over the
# adjusted capacity, and at 0.56 none.
A2_DENSITY := PLACE_DENSITY=0.56 CORNER_BOX=
A2_SETTINGS = BUILD=$(A2) BACKEND=$(A2_BACKEND) PLACED_ODB=$(A2)/flow/6_place.odb RTL="$(call design_files,$(A2_DESIGN))" \
    CONFIG=$(A2_CONFIG) PIN_PLACEMENT=$(A_PINS) C_STAGES=1 D_STAGES=1 $(A2_TREE) $(A2_DENSITY)
A2_MAKE = $(MAKE) --no-print-directory -o synth $(A2_SETTINGS)
A2_FUNC_SDC := $(FUNC_SDC)
A2_SHIFT_SDC := $(SHIFT_SDC)
A2_CONSTRAINT_SOURCES :=
A2_ECO :=
A2_LEF := $(VIEWS)/$(DESIGN).lef
A2_KEEPOUT := $(KEEPOUT)
A2_FUNCTION_CHECKS := check-reset-x-a2 check-latency-a2 a2-check-enable a2-check-crossings
A2_BANK_ENABLE := 1
A2_SKEW_CHECK := 1

# C1: A2's patched copy at C's core period, by C's stages, settings,
# constraints and ECO, on A's pins. C's settings name C's design
# description, which is swapped for C1's, and C1's folders and
# configuration follow them, where the last assignment wins.
C1 := build/c1
C1_DESIGN := $(C1)/design.json
C1_SRC := $(A2_SRC)
C1_SOURCE := $(C1_DESIGN)
C1_PINS := $(A_PINS)
# C1's tree is fixed before the repairs and its leaves are evened again on
# the global route, trying the branch cells up to six levels above a leaf.
# Both program banks' clock pins take their early tap on one net of the
# tree, which the builder drove with a buf_1 for its one load; with the two
# macro pins on it that cell's output edge took 0.26 ns, and the 88 leaves
# behind it, the banks' capture registers among them, arrived 0.15 ns after
# the mean (0.225 ns of skew at sign-off). A tap's driver is therefore
# sized up to buf_8 (SRAM_TAP_MIN_DRIVE), as in A1, which brought the
# leaves within 0.13 ns at the tree. The ECO stage evens no leaves: its
# resized branch cells have their nets routed again, which took the leaves
# from 0.128 ns apart after routing to 0.159 ns. With the tree even, setup
# repair behind it keeps 0.55 ns in hand (0.6 ns placed 35,044 cells without
# spares), and the ECO stage's last repair aims at 0.33 ns, so that the
# layout meets C1's 0.294 ns goal with what sign-off's extraction adds.
C1_TREE := CTS_FIX_TREE=1 ROUTE_LEAF_ROUNDS=30 ROUTE_LEAF_LEVELS=6 SRAM_TAP_MIN_DRIVE=8 SETUP_MARGIN=0.55
C1_ECO_LEAF_ROUNDS := 0
C1_ECO_SETUP_MARGIN := 0.33
C1_SETTINGS = $(subst $(C_DESIGN),$(C1_DESIGN),$(C_SETTINGS)) \
    BUILD=$(C1) BACKEND=$(C1_BACKEND) PLACED_ODB=$(C1)/flow/6_place.odb CONFIG=$(C1_CONFIG) $(C1_TREE)
C1_MAKE = $(MAKE) --no-print-directory $(C1_SETTINGS)
C1_FUNC_SDC := $(C_FUNC_SDC)
C1_SHIFT_SDC := $(C_SHIFT_SDC)
C1_CONSTRAINT_SOURCES := $(FUNC_SDC) $(SHIFT_SDC)
C1_ECO := C
C1_LEF := $(VIEWS)/$(DESIGN).lef
C1_KEEPOUT := $(KEEPOUT)
C1_FUNCTION_CHECKS := c1-check-reset-x c1-check-latency
C1_BANK_ENABLE := 1
C1_SKEW_CHECK := 1

$(C1_DESIGN): a2-source
	@flow/stage.sh $(C1)/stamps/design.stamp $(A2_DESIGN) flow/patched_design.py $(C_FUNC_SDC) -- \
	    sh -c 'mkdir -p $(C1) && python3 flow/patched_design.py design.json $(A2_SRC) $(C_PERIOD) $(C_FUNC_SDC) > $(C1_DESIGN)'

# D1: A2's patched copy by D's stages, settings and ECO. D1 takes D's place
# in the second chip, so it reads the pins of D's floorplan, which come with
# D's routed layout so that D's stages run in one make.
D1 := build/d1
D1_DESIGN := $(A2_DESIGN)
D1_SRC := $(A2_SRC)
D1_SOURCE := a2-source
D_PINS := $(D)/flow/1_floorplan_pins.tcl
D1_PINS := $(D_PINS)
# D1 places at 0.57 and its setup repair behind the tree keeps 0.7 ns in
# hand; at D's 0.55 its global route left 42 gcell edges over the adjusted
# capacity. Coefficient bank 1 reaches the east edge of the die, and the tree
# builder, which clusters by distance, hung a leaf buffer north of it on a
# driver in the channel below it and one in the channel on a driver north
# of it, so that each wire went round the bank's west end (1.6 and 1.7 mm)
# and those leaves came last at sign-off. Such tree cells now change
# drivers in pairs before the global route (ROUTE_MACRO_SWAP), and the
# leaves are evened there by branch cells up to six levels above a leaf.
# With 0.8 ns in hand D1 placed 34,126 cells before its ECO stage; 0.7 ns
# keeps it within 34,000 and ends above its 0.42 ns goal.
D1_PLACE := PLACE_DENSITY=0.57 SETUP_MARGIN=0.7 ROUTE_LEAF_LEVELS=6 ROUTE_MACRO_SWAP=1
D1_SETTINGS = $(subst $(D_DESIGN),$(D1_DESIGN),$(D_SETTINGS)) \
    BUILD=$(D1) BACKEND=$(D1_BACKEND) PLACED_ODB=$(D1)/flow/6_place.odb CONFIG=$(D1_CONFIG) PIN_PLACEMENT=$(D_PINS) \
    $(D1_PLACE)
D1_MAKE = $(MAKE) --no-print-directory $(D1_SETTINGS)
D1_FUNC_SDC := $(FUNC_SDC)
D1_SHIFT_SDC := $(SHIFT_SDC)
D1_CONSTRAINT_SOURCES :=
D1_ECO := D
D1_LEF := $(D_VIEWS)/$(DESIGN).lef
D1_KEEPOUT :=
D1_FUNCTION_CHECKS := d1-check-reset-x d1-check-latency
D1_BANK_ENABLE := 1
D1_SKEW_CHECK := 1
# D1's first sign-off read +0.403 ns of setup against its 0.42 ns (run 56,
# the worst path from the core reset synchronizer into the coefficient
# assembler's level buffer), so its last repair keeps 0.5 ns in hand
D1_ECO_SETUP_MARGIN := 0.5
# scan_en's port net runs from the south edge to the top buffer of its
# tree on the north half, as in D, so the ECO stage buffers the port
D1_ECO_PORT_BUFFERS := scan_en
# D1's ECO stage evens no leaves: resizing six branch cells there had
# their clock nets routed again, and one, from clkbuf_8_52__f_clk_core,
# came back with 315 fF, which made leaf 358 late by about 0.3 ns and left
# three scan paths into u_coef_asm.cap_q[1] failing hold by up to
# 0.125 ns at sign-off
D1_ECO_LEAF_ROUNDS := 0

$(D_PINS): d-route ;

$(foreach name,a1 a2 c1 d1,$(eval $(call revision,$(name),$(shell echo $(name) | tr a-z A-Z))))

# the pictures of C1's and D1's layouts that readme-picture (flow/rev_d.mk)
# draws
readme-picture: $(C1_FINAL).def $(D1_FINAL).def

# function checks of C1 and D1 on A2's patched copy
.PHONY: c1-check-reset-x c1-check-latency d1-check-reset-x d1-check-latency
c1-check-reset-x: a2-source
	tools/reset_x.sh $(C1)/checks/reset_x $(C1_SRC)

c1-check-latency: $(C1_DESIGN)
	DESIGN_JSON=$(C1_DESIGN) tools/fifo_latency.sh $(C1)/checks/fifo_latency

d1-check-reset-x: a2-source
	tools/reset_x.sh $(D1)/checks/reset_x $(D1_SRC)

d1-check-latency: a2-source
	DESIGN_JSON=$(D1_DESIGN) tools/fifo_latency.sh $(D1)/checks/fifo_latency

# B and B1: B's ECO and constraints on A1's and A2's final databases; B1
# also has A2's layout checks and bank enable report
$(eval $(call eco_b,b,B,build/eco_b,A1,a1))
$(eval $(call eco_b,b1,B1,build/b1,A2,a2))
$(eval $(call layout_checks,b1-checks,$(B1_OUT).def,$(B1_GDS),$(B1_VIEWS),constraints/func_b.sdc,constraints/shift_b.sdc))
$(eval $(call bank_enable_report,$(B1_VIEWS),$(B1_OUT).odb,$(B1_SIGNOFF),constraints/func_b.sdc,timing_b1))
signoff-b1: b1-checks

endif
