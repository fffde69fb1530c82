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
C_GDS := $(C_BACKEND)/gds/$(DESIGN).gds
C_VIEWS := $(C_BACKEND)/views

# Each program bank leads its capture registers by 0.4 to 0.6 ns, where
# the read and the branch redirect into its address balance; the FIFO's
# read port, whose address comes straight from a register, leads by up to
# 0.9 ns; the 256-word macros read in about 5.2 ns and keep their leaves.
C_SRAM_LEADS := *u_bank?.g_512x64.u_macro/A_CLK 0.40 0.60 0.50 0.60 \
                *u_fifo.g_512x32.u_macro/B_CLK 0.60 0.90 0.80 0.90 \
                * none - - -

C_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(C_DESIGN)'))['files']))")
C_SETTINGS = BUILD=$(C) BACKEND=$(C_BACKEND) PLACED_ODB=$(C)/flow/6_place.odb RTL="$(C_RTL)" \
    FUNC_SDC=$(C_FUNC_SDC) SHIFT_SDC=$(C_SHIFT_SDC) SYNTH_SDC=$(C_FUNC_SDC) \
    CONSTRAINT_SOURCES="$(FUNC_SDC) $(SHIFT_SDC)" CONFIG=$(C_CONFIG) \
    SRAM_LEADS="$(C_SRAM_LEADS)" LEAD_REFERENCE=capture
C_MAKE = $(MAKE) --no-print-directory $(C_SETTINGS)

.PHONY: c-source c-synth c-place c-floorplan-route c-place-route c-check-floorplan c-early c-equivalence \
        c-cts c-route c-gds c-image

# A1's patched copy, with C's own patches on top; rtl/ stays as signed off
c-source:
	@flow/stage.sh $(STAMP)/c_source.stamp $(A1_COPIED) design.json $(A1_PATCHES) $(C_PATCHES) flow/patched_design.py $(C_FUNC_SDC) -- \
	    sh -c 'rm -rf $(C_SRC) && mkdir -p $(C_SRC) && cp -r $(A1_COPIED) $(C_SRC)/ \
	        && for patch in $(A1_PATCHES) $(C_PATCHES); do patch -d $(C_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done \
	        && python3 flow/patched_design.py design.json $(C_SRC) $(C_PERIOD) $(C_FUNC_SDC) > $(C_DESIGN)'

# the stages of revision A with C's sources, constraints and leads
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
c-gds: c-source
	@$(C_MAKE) gds
