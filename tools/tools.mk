# tool commands; the rest of the project names only these variables

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQ_TOOL := eqcheck

# synthesis: tools/synth.tcl OUTDIR SOURCES
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# layout: one OpenROAD script a run
PNR = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# equivalence: writes the job in FOLDER, then proves it there
EQ_JOB = tools/eqcheck_job.sh
EQ_RUN = $(EQ_TOOL) --config job.yaml
EQCHECK_WALL := 3600

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(EQ_TOOL) --version
