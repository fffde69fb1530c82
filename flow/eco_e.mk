# revision E: A2's function with 11-bit bundle addresses and two 1024x64
# program banks

E := build/e
E_SRC := $(E)/src
E_DESIGN := $(E)/design.json
E_PATCHES := $(sort $(wildcard eco/e/*.patch))
E_SYNTH_DIR := $(E)/synth
E_BANK_SWAP := RM_IHPSG13_1P_512x64_c2_bm_bist=RM_IHPSG13_1P_1024x64_c2_bm_bist
E_SYNTH_MACRO_LIBS := $(subst _512x64_,_1024x64_,$(MACRO_SLOW_LIBS))

.PHONY: e-source e-synth

# E's changes on a copy of A2's patched sources
e-source: a2-source
	@flow/stage.sh $(STAMP)/e_source.stamp $(A2_SRC) $(E_PATCHES) flow/patched_design.py design.json -- \
	    sh -c 'rm -rf $(E_SRC) && mkdir -p $(E_SRC) && cp -r $(addprefix $(A2_SRC)/,$(A1_COPIED)) $(E_SRC)/ \
	        && for patch in $(E_PATCHES); do patch -d $(E_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done \
	        && python3 flow/patched_design.py --macro $(E_BANK_SWAP) design.json $(E_SRC) > $(E_DESIGN)'

# the patched RTL synthesized as A2's was, with E's program banks: the
# reference of E's equivalence
e-synth: e-source
	@STAGE_SETTINGS='$(call settings,SYNTH_SDC SYNTH_DONT_USE E_SYNTH_MACRO_LIBS)' flow/stage.sh $(STAMP)/e_synth.stamp \
	    $(E_DESIGN) $(E_SRC)/rtl tools/synth.tcl $(SYNTH_SDC) -- \
	    sh -c 'mkdir -p $(E_SYNTH_DIR) && MACRO_SLOW_LIBS="$(E_SYNTH_MACRO_LIBS)" \
	        $(SYNTH) $(E_SYNTH_DIR) $$(python3 -c "import json; print(\" \".join(json.load(open(\"$(E_DESIGN)\"))[\"files\"]))") \
	        > $(E_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(E_SYNTH_DIR)/synth.log; exit 1; }'
	@$(call SYNTH_SUMMARY,$(E_SYNTH_DIR)/synth.log)
