# revision A1: a metal-only change on revision A's routed database

A1 := build/a1
A1_SRC := $(A1)/src
A1_DESIGN := $(A1)/design.json
A1_PATCHES := $(sort $(wildcard eco/a1/*.patch))
A1_COPIED := rtl tb model
A1_SYNTH_DIR := $(A1)/synth
A1_NETLIST := $(A1_SYNTH_DIR)/$(DESIGN).v

.PHONY: a1-source a1-synth

# the change applied to a copy of A's sources; rtl/ itself stays as signed off
a1-source:
	@flow/stage.sh $(STAMP)/a1_source.stamp $(A1_COPIED) design.json $(A1_PATCHES) flow/patched_design.py -- \
	    sh -c 'rm -rf $(A1_SRC) && mkdir -p $(A1_SRC) && cp -r $(A1_COPIED) $(A1_SRC)/ \
	        && for patch in $(A1_PATCHES); do patch -d $(A1_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done \
	        && python3 flow/patched_design.py design.json $(A1_SRC) > $(A1_DESIGN)'

# the patched RTL synthesized as A's was: the reference of A1's equivalence
a1-synth: a1-source
	@STAGE_SETTINGS='$(call settings,SYNTH_SDC SYNTH_DONT_USE)' flow/stage.sh $(STAMP)/a1_synth.stamp \
	    $(A1_DESIGN) $(A1_SRC)/rtl tools/synth.tcl $(SYNTH_SDC) -- \
	    sh -c 'mkdir -p $(A1_SYNTH_DIR) && $(SYNTH) $(A1_SYNTH_DIR) $$(python3 -c "import json; print(\" \".join(json.load(open(\"$(A1_DESIGN)\"))[\"files\"]))") \
	        > $(A1_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(A1_SYNTH_DIR)/synth.log; exit 1; }'
	@$(call SYNTH_SUMMARY,$(A1_SYNTH_DIR)/synth.log)
