# ------------------------------------------------------------------
# config.mk    block top flow settings
# ------------------------------------------------------------------

export TOP_ROOT        := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW_DIR    := $(TOP_ROOT)/flow/rse_top
export COMMON_FLOW_DIR := $(TOP_ROOT)/flow/common

# ==================================================================
# design
# ==================================================================

export PLATFORM         = asap7
export DESIGN_NAME      = rse_top
export DESIGN_NICKNAME  = rse_top

# The lane's RTL is read for its ports only, since its Liberty view
# makes it a black box.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES    = $(TOP_ROOT)/rtl/common/rse_pkg.sv \
                          $(filter-out %/rse_pkg.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv))) \
                          $(sort $(wildcard $(TOP_ROOT)/rtl/lane/*.sv)) \
                          $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) \
                          $(sort $(wildcard $(TOP_ROOT)/rtl/models/*.sv))

export SDC_FILE         = $(TOP_FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# ---- lane views --------------------------------------------------
# lane_views.tcl writes the abstract of the lane's layout and its
# Liberty, one corner a session. top.mk names the folder on the
# command line.
export LANE_VIEWS      ?= $(TOP_ROOT)/build/rse_top/lane
export LANE_LEF        ?= $(LANE_VIEWS)/rse_lane.lef
export LANE_LIB_SLOW   ?= $(LANE_VIEWS)/rse_lane_slow.lib
export LANE_LIB_FAST   ?= $(LANE_VIEWS)/rse_lane_fast.lib
# The lane's GDS is its last ECO round's (eco3, LANE_FINAL_VARIANT in
# mk/lane.mk), which mk/top.mk passes in the environment.
export LANE_GDS        ?= $(TOP_ROOT)/build/rse_lane/$(or $(LANE_WORK),main)/results/asap7/rse_lane/eco3/6_final.gds

# ---- top SRAMs ---------------------------------------------------
TOP_RAMS                = fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS  = $(foreach m,$(TOP_RAMS),$(PLATFORM_DIR)/lef/$(m).lef) $(LANE_LEF)
export ADDITIONAL_LIBS  = $(foreach m,$(TOP_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(LANE_LIB_SLOW)

# ==================================================================
# corners
# ==================================================================

# Synthesis maps at the slow corner. Placement repairs at slow and
# fast, the SRAMs with their single view in both.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(filter-out $(LANE_LIB_SLOW),$(ADDITIONAL_LIBS)) $(LANE_LIB_FAST)

# The lane's threshold plan: LVT gives flops, ties, taps and clock
# buffers, and SLVT stays within 28% of the cells.
export ASAP7_USE_VT     = LVT RVT SLVT
export VT_SLVT_MAX      = 28

# ==================================================================
# synthesis
# ==================================================================

# The lane's mapping: no kit adder map and no ABC inside Yosys's synth.
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 0

# ==================================================================
# floorplan
# ==================================================================

export PRE_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/die.tcl
export FOOTPRINT_TCL      = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/fences.tcl
export IO_CONSTRAINTS     = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL            = $(TOP_FLOW_DIR)/pdn.tcl

# The SRAMs' keep-out is the row cut itself. At 0.54 um north and south,
# 18 and 36 cells of the placed top stood within 1.08 um of them.
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08

# M7 supply straps over the lanes: pdn.tcl draws them and pins.tcl
# keeps the pass-through tracks clear of them.
export TOP_M7_WIDTH       = 0.544
export TOP_M7_PITCH       = 10.24
export TOP_M7_OFFSET      = 2.56

# Scan swap and stitch, shared with the lane
export SCAN_ENABLE_PORT   = scan_enable
export SCAN_IN_PORT       = scan_in
export SCAN_OUT_PORT      = scan_out
export SCAN_CHAINS        = 10
export SCAN_FIRST_BIT     = 0
export SCAN_MAX_FLOPS     = 700
export SCAN_BUFFER_CELL   = BUFx2_ASAP7_75t_L
export SCAN_LOCKUP_CELL   = DLLx1_ASAP7_75t_L
export SCAN_NO_END        = u_clock_reset.u_core_sync.stage1* u_clock_reset.u_axi_sync.stage1*

# ==================================================================
# placement
# ==================================================================

# Over the lanes only M7 is free, so the placer's congestion estimate
# flags most tiles whatever the placement and its inflation scatters
# the west column. Congestion is judged at global routing instead.
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW_DIR)/global_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL        = $(TOP_FLOW_DIR)/resize.tcl

# ==================================================================
# routing
# ==================================================================

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export FASTROUTE_TCL      = $(TOP_FLOW_DIR)/fastroute.tcl

# ==================================================================
# repair
# ==================================================================

# Placement and repair estimate wires with layer RC fitted to the
# extraction of the third-pass top (runs/rc_compare.rst).
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# ==================================================================
# clock tree
# ==================================================================

# The tree's own repair is skipped. The common hooks take the SRAMs
# off the tree and hang them on register-tree leaves after it, source
# the SDC again with propagated clocks (the port budgets follow the
# tree) and repair setup and hold. The top's hooks run around them:
# clk_axi is left out of the build, the SRAMs hang on a register leaf,
# and the lanes' clock spine and the registers' roots get delay stages until
# the lanes' registers meet the mean arrival at the top's registers.
#
# cts_pre.tcl splits the registers into the west column and the two
# channels, each with a tree of its own. On the closure top's placement,
# with placement parasitics and no repair, one tree over all registers
# spread them over 144 ps (standard deviation 26 to 38 ps a region);
# a tree a region with clusters of 20 within 25 um gave 7 to 20 ps, and
# clusters of 10 within 15 um 6 to 10 ps in every region.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 10 -sink_clustering_max_diameter 15 \
                                -root_buf BUFx16f_ASAP7_75t_L \
                                -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl
export CTS_SDC_FILE           = $(TOP_FLOW_DIR)/tree.sdc
export CTS_SRAM_MASTERS       = fakeram*
export CTS_SRAM_CLOCK_PIN     = clk

# clk_axi_en gates clk_axi ahead of the reference pin of the AXI
# budgets, and report_checks -from that port then never ends.
export SKIP_REPORT_METRICS    = 1

# ==================================================================
# global route
# ==================================================================

export GLOBAL_ROUTE_ARGS      = -congestion_iterations 50 -verbose

# ==================================================================
# detailed route
# ==================================================================

export PRE_DETAIL_ROUTE_TCL         = $(TOP_FLOW_DIR)/detail_route.tcl
export DETAILED_ROUTE_END_ITERATION = 64

# ==================================================================
# finishing
# ==================================================================

# The platform gives M8 and M9 no resistance, which stops the final
# IR report (PSM-0021). final_rc.tcl sets them before it.
export PRE_FINAL_REPORT_TCL   = $(TOP_FLOW_DIR)/final_rc.tcl

# The SRAMs have no layout in the kit, and the lane's GDS is merged
# once its own run has made it. A run on views of another lane
# database gives LANE_GDS= on make's command line, which leaves the
# lane empty, because the lane's pins move from one lane run to the
# next.
export ADDITIONAL_GDS         = $(wildcard $(LANE_GDS))
export GDS_ALLOW_EMPTY        = fakeram.*$(if $(ADDITIONAL_GDS),,|rse_lane)
