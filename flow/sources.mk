# patched copies of revisions A1 and A2, their reference syntheses and the
# checks on their function

A1 := build/a1
A1_SRC := $(A1)/src
A1_DESIGN := $(A1)/design.json
A1_PATCHES := $(sort $(wildcard eco/a1/*.patch))
A1_COPIED := rtl tb model
A1_SYNTH_DIR := $(A1)/synth

A2 := build/a2
A2_SRC := $(A2)/src
A2_DESIGN := $(A2)/design.json
A2_PATCHES := $(sort $(wildcard eco/a2/*.patch))
A2_SYNTH_DIR := $(A2)/synth

.PHONY: a1-source a1-synth a2-source a2-synth check-reset-x-a1 check-latency-a1 check-reset-x-a2 check-latency-a2

# A1's change applied to a copy of A's sources; rtl/ itself stays as signed off
a1-source:
	@flow/stage.sh $(STAMP)/a1_source.stamp $(A1_COPIED) design.json $(A1_PATCHES) flow/patched_design.py -- \
	    sh -c 'rm -rf $(A1_SRC) && mkdir -p $(A1_SRC) && cp -r $(A1_COPIED) $(A1_SRC)/ \
	        && for patch in $(A1_PATCHES); do patch -d $(A1_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done \
	        && python3 flow/patched_design.py design.json $(A1_SRC) > $(A1_DESIGN)'

# the patched RTL synthesized as A's was: the netlist of A1's layout and the
# reference of its equivalence
a1-synth: a1-source
	@STAGE_SETTINGS='$(call settings,SYNTH_SDC SYNTH_DONT_USE)' flow/stage.sh $(STAMP)/a1_synth.stamp \
	    $(A1_DESIGN) $(A1_SRC)/rtl tools/synth.tcl $(SYNTH_SDC) -- \
	    sh -c 'mkdir -p $(A1_SYNTH_DIR) && $(SYNTH) $(A1_SYNTH_DIR) $$(python3 -c "import json; print(\" \".join(json.load(open(\"$(A1_DESIGN)\"))[\"files\"]))") \
	        > $(A1_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(A1_SYNTH_DIR)/synth.log; exit 1; }'
	@$(call SYNTH_SUMMARY,$(A1_SYNTH_DIR)/synth.log)

# A2's change on a copy of A1's patched sources
a2-source: a1-source
	@flow/stage.sh $(STAMP)/a2_source.stamp $(A1_SRC) $(A2_PATCHES) flow/patched_design.py design.json -- \
	    sh -c 'rm -rf $(A2_SRC) && mkdir -p $(A2_SRC) && cp -r $(addprefix $(A1_SRC)/,$(A1_COPIED)) $(A2_SRC)/ \
	        && for patch in $(A2_PATCHES); do patch -d $(A2_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done \
	        && python3 flow/patched_design.py design.json $(A2_SRC) > $(A2_DESIGN)'

a2-synth: a2-source
	@STAGE_SETTINGS='$(call settings,SYNTH_SDC SYNTH_DONT_USE)' flow/stage.sh $(STAMP)/a2_synth.stamp \
	    $(A2_DESIGN) $(A2_SRC)/rtl tools/synth.tcl $(SYNTH_SDC) -- \
	    sh -c 'mkdir -p $(A2_SYNTH_DIR) && $(SYNTH) $(A2_SYNTH_DIR) $$(python3 -c "import json; print(\" \".join(json.load(open(\"$(A2_DESIGN)\"))[\"files\"]))") \
	        > $(A2_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(A2_SYNTH_DIR)/synth.log; exit 1; }'
	@$(call SYNTH_SUMMARY,$(A2_SYNTH_DIR)/synth.log)

# no control output unknown after reset, and the fifo-to-register latency,
# on each patched copy
check-reset-x-a1: a1-source
	tools/reset_x.sh $(CHECKS_DIR)/reset_x_a1 $(A1_SRC)

check-latency-a1: a1-source
	DESIGN_JSON=$(A1_DESIGN) tools/fifo_latency.sh $(CHECKS_DIR)/fifo_latency_a1

check-reset-x-a2: a2-source
	tools/reset_x.sh $(CHECKS_DIR)/reset_x_a2 $(A2_SRC)

check-latency-a2: a2-source
	DESIGN_JSON=$(A2_DESIGN) tools/fifo_latency.sh $(CHECKS_DIR)/fifo_latency_a2
