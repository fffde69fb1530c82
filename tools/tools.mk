# tool commands; the rest of the project names only these variables

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQ_TOOL := eqcheck

# synthesis: tools/synth.tcl OUTDIR SOURCES
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# synthesis summary: the cell count and the timing estimate from the log
SYNTH_SUMMARY = grep -E '\[FLOW-040\]' $(1) || echo "no cell count in $(1)"

# layout: one OpenROAD script a run
PNR = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# equivalence: writes the job in FOLDER, then proves it there
EQ_JOB = tools/eqcheck_job.sh
EQ_RUN = $(EQ_TOOL) --config job.yaml
EQ_WALL := 3600
EQ_JOB_FILES := tools/eqcheck_job.sh tools/eqcheck_netlist.py
EQ_JOB_ENV = EQCHECK_WALL=$(EQ_WALL)

# equivalence of two gate netlists of one design, registers paired by name:
# tools/eqcheck_netlists.sh FOLDER GOLDEN CANDIDATE
EQ_PAIRED = tools/eqcheck_netlists.sh

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(EQ_TOOL) --version

# every tool that the flow and the checks call must be on the path
tool-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQ_TOOL) poppy signoff openroad yosys verilator klayout; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
