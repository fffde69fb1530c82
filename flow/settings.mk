# kit locations of the machine image
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
          RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export DESIGN := jambolan_vld
export THREADS := 4
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_SLOW_LIBS := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export MACRO_FAST_LIBS := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export RC_TCL := flow/rc.tcl
export PNR_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 \
                       sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2
export FUNC_SDC := constraints/func.sdc
export SHIFT_SDC := constraints/shift.sdc

# synthesis
export SYNTH_SDC := $(FUNC_SDC)
export SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1

# floorplan
# The outline is fixed at RTL freeze: height 1.3 times width, the placed,
# scan-inserted netlist at 53% of the core less the keep-out, and the
# keep-out at 15% of the outline (derivation in the specification).
export DIE_WIDTH := 1522.56
export DIE_HEIGHT := 1980.72
export KEEPOUT := 913.44 1239.84 1522.56 1980.72
export MACRO_HALO := 10
# each macro's instance pattern, place (x y, um) and orientation: the
# program banks 77.04 um apart (the fetch channel), the nonzero-count memory
# a halo pair above bank 0, the parameter memory in the south-east corner,
# and the coefficient banks 77.78 um apart (the coefficient channel), bank 1
# 2 um below the keep-out
export MACRO_PLAN := \
    u_fifo.*                 0.00 1760.95 R0 \
    u_fetch.u_bank1.*        0.00    0.00 MX \
    u_fetch.u_bank0.*        0.00  268.38 R0 \
    u_lsu.u_count.*          0.00  479.72 MX \
    u_lsu.u_param.*       1105.92    0.00 MX \
    u_coef_asm.g_bank?0?.* 738.08  922.50 MX \
    u_coef_asm.g_bank?1?.* 738.08 1119.06 R0
export PINS_IN := 1530 1740
export PINS_COEF := 1045 1115
export PINS_HDR := 600 880
export PINS_SOUTH := 790 1100
export SIGNAL_LAYERS := Metal2-Metal5
export TRACK_X_PITCH := 0.48
export TRACK_Y_PITCH := 0.42
export PIN_MIN_DISTANCE := 2
# pins of another revision's floorplan, place for place; empty places them
export PIN_PLACEMENT :=

# floorplan check
export PASSAGE_MIN := 70
# the window between the nonzero-count memory and coefficient bank 0 (um)
export WINDOW_MIN := 323.7
export UTIL_RANGE := 51 55
# gaps between macros that a floorplan relies on: name, the macro west or
# below, the one east or above, the least gap across x and across y (um, -
# for none); empty holds none
export FLOORPLAN_GAPS :=

# power grid
export RAIL_WIDTH := 0.44
export TM1_WIDTH := 2.2
export TM1_PITCH := 75.6
export TM1_OFFSET := 13.6
export M5_SRAM_WIDTH := 2.0
export M5_SRAM_PITCH := 20.0
# TopMetal1 left out over the window between the nonzero-count memory and
# coefficient bank 0 ("window"), over a box (x1 y1 x2 y2), or nowhere (empty)
export TM1_GAP := window

# global placement
# Release 1.2's spare groups take 2% of the placement area as fixed cells;
# at 0.60 the logic packed against them left up to 23 gcell edges east of
# the nonzero-count memory over capacity in global routing (run 35).
export PLACE_DENSITY := 0.58
export PLACE_OVERFLOW := 0.1
export CORNER_REACH := 100
export CORNER_DENSITY := 20
# boxes of thinner cells (x1 y1 x2 y2, um, for each); empty takes the east end of
# the west macro column, CORNER_REACH wide, alone. A names that box and a
# second round the south-west corner of coefficient bank 0 (738.08, 922.5),
# where the bank's pins and the nets that pass its corner turn onto Metal2:
# without it A's global route leaves three edges there and east of the
# nonzero-count memory one or two tracks over the adjusted capacity, and
# with it none. The other revisions keep the computed box alone.
export CORNER_BOX := 784.48 268.38 884.48 698.5 688.08 852.5 788.08 972.5
export FANOUT_LIMIT := 8

# scan
export SCAN_CELL := sg13g2_sdfrbpq_1
export SCAN_GATE := sg13g2_and2_1
export SCAN_BUFFER := sg13g2_buf_4
export SCAN_CHAINS := 8

# spare cells
export SPARE_CELLS := sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4 sg13g2_antennanp sg13g2_antennanp sg13g2_sdfrbpq_1
export SPARE_TIE := sg13g2_tielo
export SPARE_REACH := 200
# a group every 250 um, and one between the grid's points over the parser,
# header queue and bitstream control (x1 y1 x2 y2)
export SPARE_PITCH := 250
export SPARE_DENSE := 250 750 750 1250
# clear of the macros' edges (um), which leaves the middle rows of the SRAM
# pin channels
export SPARE_CLEARANCE := 30

# clock trees
# Leaves drive eight registers, the library's fanout limit. Repeaters up to
# 500 um apart halve the trunk's depth from the south-edge clock ports.
export CTS_CLUSTER_SIZE := 8
export CTS_BUFFER_DISTANCE := 500
export CTS_MAX_SKEW := 0.15
export CTS_MAX_SLEW := 0.15
export CTS_STREAM_MAX_SKEW := 0.02
# register leaves of clk_core outside this window about the mean arrival (ns)
# are hung higher or delayed by a buffer after the tree; empty leaves them
export CTS_LEAF_WINDOW :=
export CTS_DELAY_BUFFER := sg13g2_buf_1
# SRAM clock leads: for each macro clock pin, the first entry whose pattern
# matches gives the window of lead (low, high, aim) within which its tap is
# chosen, and the lead above which it is moved back down; "none" leaves the
# pin on its leaf. Every lead counts from the mean arrival of all registers
# of its clock ("clock") or of the registers that its read data reach
# ("capture").
export SRAM_LEADS := * 0.25 0.45 0.40 0.5
export LEAD_REFERENCE := clock
# 1 lets a pin whose own branch has no net with a load free in its window
# take the nearest such net elsewhere in its tree
export SRAM_TAP_ANYWHERE := 0
# drive to which a buffer that drives an SRAM clock pin is sized up, or
# empty to keep the builder's
export SRAM_TAP_MIN_DRIVE :=
# macro clock pins (patterns) that get a branch of their own, a buffer fed
# from the tree net that gives the lead, instead of a tap on the tree
export SRAM_OWN_BRANCH :=
export SRAM_BRANCH_BUFFER := sg13g2_buf_16
export SRAM_BRANCH_TRIES := 12
# 1 fixes the tree's cells in place (FIRM) before the repairs behind it
export CTS_FIX_TREE := 0
# clk_stream registers further than this (um) from the others join them
export STREAM_REACH := 300

# timing repair behind the tree
# Routing took 0.2 ns of setup slack after the tree, so the repair keeps
# 0.6 ns in hand for the 0.42 ns that sign-off must show.
export SETUP_MARGIN := 0.6
# 1 gives the slack beyond the margin back for area in that repair, and 1
# in SETUP_SIZE_FIRST has it size before it buffers
export SETUP_SPEND_SLACK := 0
export SETUP_SIZE_FIRST := 0
# Routing the clock nets took up to 0.06 ns of hold between gated branches.
export HOLD_MARGIN := 0.1

# placement repair
export ROUTE_ADJUST := Metal2 0.4 Metal3 0.1 Metal4 0.15 Metal5 0.05
export DPL_MAX_DISPLACEMENT := 100
# macro pins (instance/pin patterns) whose nets no repair may buffer
export KEEP_MACRO_NETS :=

# routing
# rounds of resizing that even out the register leaves on the global
# route before detailed routing, and the branch cells each may size; 0 for
# none
export ROUTE_LEAF_ROUNDS := 0
export ROUTE_LEAF_LEVELS := 3
# 1 exchanges, in pairs between two drivers, tree cells that stand across
# a macro from their driver, before the global route
export ROUTE_MACRO_SWAP := 0
export ROUTE_CAP_MARGIN := 15
export ROUTE_SLEW_MARGIN := 10
# congested edges against the adjusted capacity that may go on to detailed
# routing, whose violations are then the check
export ROUTE_MAX_CONGESTED_EDGES := 0

# 1 has the tree and routing stages also write their parasitics (the
# tree's placement estimate, the global route's) for the skew reports
export STAGE_SPEF := 0
