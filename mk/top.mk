# ------------------------------------------------------------------
# top.mk    block top flow targets
# ------------------------------------------------------------------

.PHONY: top-lane-views top-synth top-floorplan top-place top-bumps top-report

FLOW_HOME      ?= /opt/orfs/flow
TOP_CONFIG     := flow/rse_top/config.mk
TOP_BUILD      := $(CURDIR)/build/rse_top
TOP_STAGE      := flow/common/stage.sh
TOP_SETTINGS    = $(foreach s,$(1),--section $(TOP_CONFIG):$(s))
TOP_FILES       = $(foreach f,$(1),--in $(f))

# The platform sets DONT_USE_CELLS itself, so the list goes on make's
# command line. It is the lane's, whose scan swap needs QN flops.
TOP_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

TOP_ORFS        = $(MAKE) --no-print-directory -C $(TOP_BUILD) -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/main \
                  FLOW_HOME=$(FLOW_HOME) NUM_CORES=4 DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_RESULTS    := $(TOP_BUILD)/main/results/asap7/rse_top/base
TOP_REPORTS    := $(TOP_BUILD)/main/reports/asap7/rse_top/base
TOP_LOGS       := $(TOP_BUILD)/main/logs/asap7/rse_top/base

TOP_SLVT_MAX   := $(shell sed -n 's/^export VT_SLVT_MAX *= *//p' $(TOP_CONFIG))
TOP_RTL        := rtl/common/rse_pkg.sv \
                  $(filter-out %/rse_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                  $(sort $(wildcard rtl/lane/*.sv rtl/top/*.sv rtl/models/*.sv))
TOP_SDC        := flow/rse_top/flow.sdc flow/rse_top/func.sdc

# ==================================================================
# lane views
# ==================================================================

# The lane's placed layout gives its abstract and one Liberty view a
# corner, each corner in a session of its own. Sign-off reads all
# three, and the flow slow and fast.
TOP_LANE_DB    ?= build/rse_lane/main/results/asap7/rse_lane/base/3_place.odb
TOP_LANE_SDC   := flow/rse_lane/flow.sdc
TOP_LANE_VIEWS := $(TOP_BUILD)/lane
TOP_PRINT       = $(shell $(TOP_ORFS) print-$(1) | sed -n 's/^$(1): //p')

# $(1) corner, $(2) the platform's library list of that corner
define top_lane_view
	VIEW_CORNER=$(1) VIEW_LIBS="$(call TOP_PRINT,$(2))" LANE_VIEWS=$(TOP_LANE_VIEWS) \
	  LANE_DB=$(TOP_LANE_DB) LANE_SDC=$(TOP_LANE_SDC) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -no_splash -threads 4 flow/rse_top/lane_views.tcl \
	  -log $(TOP_LANE_VIEWS)/$(1).log
endef

top-lane-views:
	@mkdir -p $(TOP_LANE_VIEWS)
	$(TOP_STAGE) $(TOP_LANE_VIEWS)/views.stamp \
	  $(call TOP_FILES,$(TOP_LANE_DB) $(TOP_LANE_SDC) flow/rse_top/lane_views.tcl) \
	  --out $(TOP_LANE_VIEWS)/rse_lane.lef --out $(TOP_LANE_VIEWS)/rse_lane_slow.lib \
	  --out $(TOP_LANE_VIEWS)/rse_lane_fast.lib --out $(TOP_LANE_VIEWS)/rse_lane_typical.lib \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-lane-views-run

.PHONY: top-lane-views-run
top-lane-views-run:
	$(call top_lane_view,slow,WC_NLDM_LIB_FILES)
	$(call top_lane_view,fast,BC_NLDM_LIB_FILES)
	$(call top_lane_view,typical,TC_NLDM_LIB_FILES)

# ==================================================================
# stages
# ==================================================================

top-synth: top-lane-views
	$(TOP_STAGE) $(TOP_BUILD)/synth.stamp \
	  $(call TOP_FILES,$(TOP_RTL) $(TOP_SDC) $(TOP_LANE_VIEWS)/rse_lane_slow.lib $(TOP_LANE_VIEWS)/rse_lane.lef) \
	  $(call TOP_SETTINGS,design corners synthesis) \
	  --out $(TOP_RESULTS)/1_synth.odb \
	  -- $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	VT_DB=$(TOP_RESULTS)/1_synth.odb VT_SLVT_MAX=$(TOP_SLVT_MAX) \
	  VT_REPORT=$(TOP_REPORTS)/synth_vt.rpt \
	  openroad -exit -no_init -no_splash -threads 4 flow/common/vt_count.tcl

top-floorplan: top-synth
	$(TOP_STAGE) $(TOP_BUILD)/floorplan.stamp \
	  $(call TOP_FILES,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc) \
	  $(call TOP_FILES,$(TOP_LANE_VIEWS)/rse_lane.lef $(TOP_LANE_VIEWS)/rse_lane_fast.lib) \
	  $(call TOP_FILES,flow/rse_top/die.tcl flow/rse_top/floorplan.tcl flow/rse_top/fences.tcl) \
	  $(call TOP_FILES,flow/rse_top/pins.tcl flow/rse_top/pdn.tcl flow/rse_top/fastroute.tcl) \
	  $(call TOP_FILES,flow/common/scan_swap.tcl) \
	  $(call TOP_SETTINGS,design corners floorplan routing repair) \
	  --out $(TOP_RESULTS)/2_floorplan.odb \
	  -- $(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(TOP_STAGE) $(TOP_BUILD)/place.stamp \
	  $(call TOP_FILES,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc) \
	  $(call TOP_FILES,flow/rse_top/global_place.tcl flow/rse_top/stitch.tcl flow/rse_top/resize.tcl \
	    flow/common/scan_stitch.tcl) \
	  $(call TOP_SETTINGS,design corners placement routing repair) \
	  --out $(TOP_RESULTS)/3_place.odb \
	  -- $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	     do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	VT_DB=$(TOP_RESULTS)/3_place.odb VT_SLVT_MAX=$(TOP_SLVT_MAX) \
	  VT_REPORT=$(TOP_REPORTS)/place_vt.rpt \
	  openroad -exit -no_init -no_splash -threads 4 flow/common/vt_count.tcl

# ==================================================================
# results
# ==================================================================

# Feed points of the package bumps for sign-off's power sources
top-bumps: top-floorplan
	$(TOP_STAGE) $(TOP_BUILD)/bumps.stamp \
	  $(call TOP_FILES,$(TOP_RESULTS)/2_floorplan.odb flow/rse_top/bumps.py) \
	  --out $(TOP_BUILD)/bumps.toml \
	  -- openroad -python -exit -no_init -no_splash flow/rse_top/bumps.py \
	     --db $(TOP_RESULTS)/2_floorplan.odb --out $(TOP_BUILD)/bumps.toml

top-report: top-place
	TOP_REPORT=$(TOP_REPORTS)/place_timing.rpt \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rse_top/report_place.tcl
