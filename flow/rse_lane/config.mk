# ------------------------------------------------------------------
# config.mk    lane partition flow settings
# ------------------------------------------------------------------

LANE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FLOW   := $(LANE_ROOT)/flow/rse_lane
COMMON_FLOW := $(LANE_ROOT)/flow/common

# ==================================================================
# design
# ==================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = rse_lane
export DESIGN_NICKNAME = rse_lane

export VERILOG_FILES = $(LANE_ROOT)/rtl/common/rse_pkg.sv \
                       $(filter-out %/rse_pkg.sv,$(sort $(wildcard $(LANE_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(LANE_ROOT)/rtl/lane/*.sv))
export SDC_FILE      = $(LANE_FLOW)/flow.sdc

# The staging and parking SRAMs are black boxes with the kit's views.
LANE_MACROS            = fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ==================================================================
# corners
# ==================================================================

# Synthesis maps at the slow corner. Placement repairs at slow and
# fast, and each corner has the SRAMs' single view.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT comes first and so gives the flops, ties, taps and clock
# buffers. SLVT is left to placement's repair, within the 28% that
# vt_count.tcl holds the netlist to.
export ASAP7_USE_VT = LVT RVT SLVT
export VT_SLVT_MAX  = 28

# ==================================================================
# synthesis
# ==================================================================

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 909

# The kit's adder map (FAx1, HAxp5) and ABC inside Yosys's synth
# command both cost speed here, so adders go through ABC's own
# mapping with the rest of the logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export SYNTH_SCRIPT   = $(COMMON_FLOW)/synth.tcl
export ABC_MAP_SCRIPT = $(COMMON_FLOW)/abc_map.script

# ==================================================================
# floorplan
# ==================================================================

# Core size and margin come from the lane's synthesis, as derived at
# the head of floorplan.tcl.
export CORE_AREA           = 1.08 2.16 333.828 69.12
export DIE_AREA            = 0 0 334.908 71.28

export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 4.32
export MACRO_ROWS_HALO_Y   = 2.16
export TAPCELL_TCL         = $(LANE_FLOW)/tapcell.tcl
export PDN_TCL             = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(LANE_FLOW)/pdn_slots.tcl

# Scan swap and stitch, shared with the top
export SCAN_ENABLE_PORT = scan_enable
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out
export SCAN_CHAINS      = 17
export SCAN_FIRST_BIT   = 0
export SCAN_MAX_FLOPS   = 700
export SCAN_BUFFER_CELL = BUFx8_ASAP7_75t_L
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L

# ==================================================================
# placement
# ==================================================================

export PLACE_DENSITY         = 0.62
export PRE_IO_PLACEMENT_TCL  = $(LANE_FLOW)/pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_repair.tcl

# ==================================================================
# routing
# ==================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ==================================================================
# repair
# ==================================================================

# Placement and repair estimate wires with layer RC fitted to the
# extraction of the second-pass lane (runs/rc_compare.rst).
export LAYER_PARASITICS_FILE = $(LANE_FLOW)/layer_rc.tcl

export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0
export TNS_END_PERCENT     = 100

# ==================================================================
# clock tree
# ==================================================================

# The tree's own repair is skipped. cts_post.tcl hangs the SRAMs on
# the register tree, sources the SDC again with propagated clocks
# (the port budgets follow the tree) and repairs setup and hold.
# Gated branches came out about 80 ps earlier than the free ones until
# the tree balanced their levels. Leaf nets spanned up to 112 um at a
# diameter of 40, and the slowest leaves held the hold misses, so the
# clusters are smaller. The root nets' double-spaced rule overflowed
# global routing over the 64 gated trees of the parking unit, so the
# tree is built without it. With leaves of 20 sinks over 25 um, a
# BUFx8 leaf gave up to 76.6 ps of clock slew at TT on 103 pins
# (lane_signoff_3), against 60, so the leaves are smaller again.
#
# BUFx12 and BUFx16f in place of BUFx4 and BUFx8 took the mean
# insertion at placement from 386 to 359 ps at SS, the worst sink slew
# from 85 to 58 ps and the hold buffers from 803 to 419 (trial on the
# second-pass placement). cts_post.tcl then brings the gated branches
# up to the free ones.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -sink_clustering_size 14 -sink_clustering_max_diameter 18 \
                                -root_buf BUFx16f_ASAP7_75t_L \
                                -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export CTS_BALANCE_GATED      = 1
# Inner register-tree buffers farther than this (um) from their loads'
# centroid move onto it (cts_post.tcl). Moving the 27 such buffers of
# lane_eco_5 took the worst port register from 64.6 to 34.2 ps after
# the mean at FF on placement parasitics (239 to 0 port registers over
# 45.5 ps).
export CTS_CENTROID_REACH     = 15
# A port register more than this (ps) before the mean at the slow
# corner gets a BUFx12 stage ahead of its leaf (cts_post.tcl).
export CTS_PORT_EARLY         = 38
export CTS_ROOT_PORT          = clk
export CTS_PORT_BUFFER        = BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(COMMON_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(COMMON_FLOW)/cts_post.tcl
export CTS_SDC_FILE           = $(LANE_FLOW)/flow.sdc
export CTS_SRAM_MASTERS       = fakeram*
export CTS_SRAM_CLOCK_PIN     = clk

# ==================================================================
# global route
# ==================================================================

export GLOBAL_ROUTE_ARGS      = -congestion_iterations 50 -verbose
export SKIP_REPORT_METRICS    = 1

# ==================================================================
# detailed route
# ==================================================================

export DETAILED_ROUTE_END_ITERATION = 64

# ==================================================================
# finishing
# ==================================================================

export GDS_ALLOW_EMPTY = fakeram.*
