# ------------------------------------------------------------------
# top.mk    block top flow targets
# ------------------------------------------------------------------

.PHONY: top-lane-views top-impl-views top-synth top-floorplan top-place top-cts top-grt top-route top-final \
        top-ci top-bumps top-report top-timing

FLOW_HOME      ?= /opt/orfs/flow
TOP_CONFIG     := flow/rse_top/config.mk
TOP_BUILD      := $(CURDIR)/build/rse_top
TOP_STAGE      := flow/common/stage.sh
TOP_SETTINGS    = $(foreach s,$(1),--section $(TOP_CONFIG):$(s)) \
                  $(if $(2),--section '$(TOP_CONFIG):$(2)')
TOP_FILES       = $(foreach f,$(1),--in $(f))

# The platform sets DONT_USE_CELLS itself, so the list goes on make's
# command line. It is the lane's, whose scan swap needs QN flops.
TOP_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# From the clock tree on, hold repair may use the HB delay cells, as in
# the lane, where they took hold repair from over 10,000 buffers to 71.
TOP_DONT_USE_CTS := $(LANE_DONT_USE_CTS)

# ORFS in one work folder; $(1) names the folder under build/rse_top,
# $(2) the folder of lane views, $(3) the threads (4 unless given) and
# $(4) the cells barred (TOP_DONT_USE unless given).
TOP_ORFS        = $(MAKE) --no-print-directory -C $(TOP_BUILD) -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/$(1) \
                  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(or $(3),4) DONT_USE_CELLS='$(or $(4),$(TOP_DONT_USE))' \
                  LANE_VIEWS=$(2)
TOP_RESULTS     = $(TOP_BUILD)/$(1)/results/asap7/rse_top/base
TOP_REPORTS     = $(TOP_BUILD)/$(1)/reports/asap7/rse_top/base
TOP_LOGS        = $(TOP_BUILD)/$(1)/logs/asap7/rse_top/base

TOP_SLVT_MAX   := $(shell sed -n 's/^export VT_SLVT_MAX *= *//p' $(TOP_CONFIG))
TOP_RTL        := rtl/common/rse_pkg.sv \
                  $(filter-out %/rse_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                  $(sort $(wildcard rtl/lane/*.sv rtl/top/*.sv rtl/models/*.sv))
TOP_SDC        := flow/rse_top/flow.sdc flow/rse_top/func.sdc

# ==================================================================
# lane views
# ==================================================================

# The lane's layout gives its abstract and one Liberty view a corner,
# each corner in a session of its own. Sign-off reads all three, and
# the flow slow and fast. They come from the routed lane with its
# extracted parasitics. With TOP_LANE_DB empty, the views already in
# TOP_LANE_VIEWS are used as they are. The top holds the lane after its
# ECO (make lane-eco), whose results lie in its last round's variant:
# the top's ECO rounds, its final GDS, sign-off and the own checks read
# those views.
#
# The top's stages from synthesis to its routed base layout read views
# of the lane's routed base layout (make lane-final) instead, in
# TOP_IMPL_VIEWS, so that they run beside the lane's ECO rounds. The
# lane's ECO keeps its pins, its clock tree and its clock wires, so the
# abstract stays the same; its repairs move the port timing by a few ps,
# which the top's ECO repairs on the final views.
TOP_LANE_DB    ?= build/rse_lane/$(LANE_WORK)/results/asap7/rse_lane/$(LANE_FINAL_VARIANT)/6_final.odb
TOP_LANE_VIEWS ?= $(TOP_BUILD)/lane
TOP_LANE_SDC   := flow/rse_lane/flow.sdc
TOP_LANE_SPEF  ?= $(if $(TOP_LANE_DB),$(TOP_LANE_DB:.odb=.spef))
TOP_IMPL_DB    ?= build/rse_lane/$(LANE_WORK)/results/asap7/rse_lane/base/6_final.odb
TOP_IMPL_VIEWS ?= $(TOP_BUILD)/lane_base
TOP_IMPL_SPEF  ?= $(if $(TOP_IMPL_DB),$(TOP_IMPL_DB:.odb=.spef))
TOP_IMPL_GDS   := $(CURDIR)/build/rse_lane/$(LANE_WORK)/results/asap7/rse_lane/base/6_final.gds

# The top's GDS merges the same lane round's layout. The flow reads it
# from the environment, and the stage that writes a GDS (top_gds)
# hashes it.
export LANE_GDS := $(CURDIR)/build/rse_lane/$(LANE_WORK)/results/asap7/rse_lane/$(LANE_FINAL_VARIANT)/6_final.gds
TOP_PRINT       = $(shell $(call TOP_ORFS,main,$(TOP_LANE_VIEWS)) print-$(1) | sed -n 's/^$(1): //p')

# $(1) corner, $(2) the platform's library list of that corner
define top_lane_view
	VIEW_CORNER=$(1) VIEW_LIBS="$(call TOP_PRINT,$(2))" VIEW_BLOCK_LIBS= VIEW_NAME=rse_lane \
	  VIEW_DIR=$(TOP_LANE_VIEWS) VIEW_DB=$(TOP_LANE_DB) VIEW_SDC=$(TOP_LANE_SDC) VIEW_SPEF=$(TOP_LANE_SPEF) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -no_splash -threads 4 flow/common/block_views.tcl \
	  -log $(TOP_LANE_VIEWS)/$(1).log

endef

# $(1) views folder, $(2) lane database, $(3) its SPEF (none before
# routing)
define top_lane_views
	@mkdir -p $(1)
	$(TOP_STAGE) $(1)/views.stamp \
	  $(call TOP_FILES,$(2) $(TOP_LANE_SDC) $(3) flow/common/block_views.tcl) \
	  --out $(1)/rse_lane.lef --out $(1)/rse_lane_slow.lib \
	  --out $(1)/rse_lane_fast.lib --out $(1)/rse_lane_typical.lib \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-lane-views-run \
	     TOP_LANE_VIEWS=$(1) TOP_LANE_DB=$(2) TOP_LANE_SPEF=$(3)
endef

top-lane-views:
	$(if $(TOP_LANE_DB),$(call top_lane_views,$(TOP_LANE_VIEWS),$(TOP_LANE_DB),$(TOP_LANE_SPEF)),@echo "lane views: $(TOP_LANE_VIEWS) as it is")

top-impl-views:
	$(if $(TOP_IMPL_DB),$(call top_lane_views,$(TOP_IMPL_VIEWS),$(TOP_IMPL_DB),$(TOP_IMPL_SPEF)),@echo "lane views: $(TOP_IMPL_VIEWS) as it is")

.PHONY: top-lane-views-run
top-lane-views-run:
	$(foreach corner,slow fast typical,$(call top_lane_view,$(corner),$(TOP_LIBS_$(corner))))

TOP_LIBS_slow    := WC_NLDM_LIB_FILES
TOP_LIBS_fast    := BC_NLDM_LIB_FILES
TOP_LIBS_typical := TC_NLDM_LIB_FILES

# ==================================================================
# stages
# ==================================================================

# $(1) work folder, $(2) lane views
define top_synth
	@mkdir -p $(TOP_BUILD)/$(1)
	$(TOP_STAGE) $(TOP_BUILD)/$(1)/synth.stamp \
	  $(call TOP_FILES,$(TOP_RTL) $(TOP_SDC) $(2)/rse_lane_slow.lib $(2)/rse_lane.lef) \
	  $(call TOP_SETTINGS,design corners synthesis) \
	  --out $(call TOP_RESULTS,$(1))/1_synth.odb \
	  -- $(call TOP_ORFS,$(1),$(2)) do-yosys-canonicalize do-yosys do-1_synth
	VT_DB=$(call TOP_RESULTS,$(1))/1_synth.odb VT_SLVT_MAX=$(TOP_SLVT_MAX) \
	  VT_REPORT=$(call TOP_REPORTS,$(1))/synth_vt.rpt \
	  openroad -exit -no_init -no_splash -threads 4 flow/common/vt_count.tcl
endef

define top_floorplan
	$(TOP_STAGE) $(TOP_BUILD)/$(1)/floorplan.stamp \
	  $(call TOP_FILES,$(call TOP_RESULTS,$(1))/1_2_yosys.v $(call TOP_RESULTS,$(1))/1_synth.sdc) \
	  $(call TOP_FILES,$(2)/rse_lane.lef $(2)/rse_lane_fast.lib) \
	  $(call TOP_FILES,flow/rse_top/die.tcl flow/rse_top/floorplan.tcl flow/rse_top/fences.tcl) \
	  $(call TOP_FILES,flow/rse_top/pins.tcl flow/rse_top/pdn.tcl flow/rse_top/fastroute.tcl) \
	  $(call TOP_FILES,flow/common/scan_swap.tcl) \
	  $(call TOP_SETTINGS,design corners floorplan routing repair) \
	  --out $(call TOP_RESULTS,$(1))/2_floorplan.odb \
	  -- $(call TOP_ORFS,$(1),$(2)) do-floorplan
endef

# $(3) the ORFS steps of placement, $(4) the database they leave
define top_place
	$(TOP_STAGE) $(TOP_BUILD)/$(1)/place.stamp \
	  $(call TOP_FILES,$(call TOP_RESULTS,$(1))/2_floorplan.odb $(call TOP_RESULTS,$(1))/2_floorplan.sdc) \
	  $(call TOP_FILES,$(2)/rse_lane_slow.lib $(2)/rse_lane_fast.lib) \
	  $(call TOP_FILES,flow/rse_top/global_place.tcl flow/rse_top/stitch.tcl flow/rse_top/resize.tcl \
	    flow/common/scan_stitch.tcl flow/rse_top/layer_rc.tcl) \
	  $(call TOP_SETTINGS,design corners placement routing repair) \
	  --out $(call TOP_RESULTS,$(1))/$(4) \
	  -- $(call TOP_ORFS,$(1),$(2)) $(3)
endef

define top_cts
	$(TOP_STAGE) $(TOP_BUILD)/$(1)/cts.stamp \
	  $(call TOP_FILES,$(call TOP_RESULTS,$(1))/3_place.odb $(call TOP_RESULTS,$(1))/3_place.sdc) \
	  $(call TOP_FILES,$(2)/rse_lane_slow.lib $(2)/rse_lane_fast.lib $(TOP_SDC) flow/rse_top/tree.sdc) \
	  $(call TOP_FILES,flow/common/cts_pre.tcl flow/common/cts_post.tcl) \
	  $(call TOP_FILES,flow/rse_top/cts_pre.tcl flow/rse_top/cts_post.tcl flow/rse_top/layer_rc.tcl) \
	  $(call TOP_SETTINGS,design corners routing repair,clock tree) \
	  --out $(call TOP_RESULTS,$(1))/4_cts.odb \
	  -- $(call TOP_ORFS,$(1),$(2),,$(TOP_DONT_USE_CTS)) do-4_1_cts do-4_cts
endef

define top_grt
	$(TOP_STAGE) $(TOP_BUILD)/$(1)/grt.stamp \
	  $(call TOP_FILES,$(call TOP_RESULTS,$(1))/4_cts.odb $(call TOP_RESULTS,$(1))/4_cts.sdc) \
	  $(call TOP_FILES,$(2)/rse_lane_slow.lib $(2)/rse_lane_fast.lib flow/rse_top/layer_rc.tcl) \
	  $(call TOP_SETTINGS,design corners routing repair,global route) \
	  --out $(call TOP_RESULTS,$(1))/5_1_grt.odb \
	  -- $(call TOP_ORFS,$(1),$(2),,$(TOP_DONT_USE_CTS)) do-5_1_grt
endef

define top_route
	$(TOP_STAGE) $(TOP_BUILD)/$(1)/route.stamp \
	  $(call TOP_FILES,$(call TOP_RESULTS,$(1))/5_1_grt.odb flow/rse_top/detail_route.tcl) \
	  $(call TOP_SETTINGS,design corners routing repair,detailed route) \
	  --out $(call TOP_RESULTS,$(1))/5_route.odb \
	  -- $(call TOP_ORFS,$(1),$(2),8,$(TOP_DONT_USE_CTS)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endef

define top_finish
	$(TOP_STAGE) $(TOP_BUILD)/$(1)/finish.stamp \
	  $(call TOP_FILES,$(call TOP_RESULTS,$(1))/5_route.odb $(call TOP_RESULTS,$(1))/5_route.sdc) \
	  $(call TOP_FILES,$(2)/rse_lane_slow.lib $(2)/rse_lane_fast.lib flow/rse_top/final_rc.tcl) \
	  $(call TOP_SETTINGS,design corners routing,finishing) \
	  --out $(call TOP_RESULTS,$(1))/6_final.odb \
	  -- $(call TOP_ORFS,$(1),$(2),,$(TOP_DONT_USE_CTS)) do-finish
endef

# The GDS of a variant, $(3), which merges the lane's GDS $(4): the
# base variant the lane's base layout, on whose views it was built, and
# the final variant the lane's last round. It is a stage of its own, so
# that a lane round that leaves the lane's views as they were changes
# the top's GDS alone.
define top_gds
	$(TOP_STAGE) $(TOP_BUILD)/$(1)/$(3)_gds.stamp \
	  $(call TOP_FILES,$(TOP_BUILD)/$(1)/results/asap7/rse_top/$(3)/6_final.odb $(4)) \
	  $(call TOP_SETTINGS,design,finishing) \
	  --out $(TOP_BUILD)/$(1)/results/asap7/rse_top/$(3)/6_final.gds \
	  -- $(call TOP_ORFS,$(1),$(2),,$(TOP_DONT_USE_CTS)) FLOW_VARIANT=$(3) LANE_GDS=$(4) do-gds
endef

# $(2) the saved stage; setup and hold at both corners
define top_timing
	$(TOP_STAGE) $(TOP_BUILD)/$(1)/$(2)_timing.stamp \
	  $(call TOP_FILES,$(call TOP_RESULTS,$(1))/$(2).odb flow/rse_top/report_stage.tcl) \
	  --out $(call TOP_REPORTS,$(1))/$(2)_timing.rpt \
	  -- $(call TOP_ORFS,$(1),$(TOP_IMPL_VIEWS)) run RUN_SCRIPT=$(CURDIR)/flow/rse_top/report_stage.tcl \
	     REPORT_STAGE=$(2) RUN_LOG_NAME_STEM=$(2)_timing

endef

TOP_PLACE_STEPS := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
                   do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
TOP_GP_STEPS    := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# ==================================================================
# targets
# ==================================================================

# The main flow works in build/rse_top/$(TOP_WORK). A trial can run
# beside it with TOP_WORK on make's command line.
TOP_WORK ?= main

top-synth: top-impl-views
	$(call top_synth,$(TOP_WORK),$(TOP_IMPL_VIEWS))

top-floorplan: top-synth
	$(call top_floorplan,$(TOP_WORK),$(TOP_IMPL_VIEWS))

top-place: top-floorplan
	$(call top_place,$(TOP_WORK),$(TOP_IMPL_VIEWS),$(TOP_PLACE_STEPS),3_place.odb)
	VT_DB=$(call TOP_RESULTS,$(TOP_WORK))/3_place.odb VT_SLVT_MAX=$(TOP_SLVT_MAX) \
	  VT_REPORT=$(call TOP_REPORTS,$(TOP_WORK))/place_vt.rpt \
	  openroad -exit -no_init -no_splash -threads 4 flow/common/vt_count.tcl

top-cts: top-place
	$(call top_cts,$(TOP_WORK),$(TOP_IMPL_VIEWS))
	$(call top_timing,$(TOP_WORK),4_cts)

top-grt: top-cts
	$(call top_grt,$(TOP_WORK),$(TOP_IMPL_VIEWS))
	$(call top_timing,$(TOP_WORK),5_1_grt)

top-route: top-grt
	$(call top_route,$(TOP_WORK),$(TOP_IMPL_VIEWS))

top-final: top-route
	$(call top_finish,$(TOP_WORK),$(TOP_IMPL_VIEWS))
	$(call top_gds,$(TOP_WORK),$(TOP_IMPL_VIEWS),base,$(TOP_IMPL_GDS))

top-timing:
	$(call top_timing,$(TOP_WORK),$(or $(REPORT_STAGE),3_place))

# CI builds its own lane views from the lane's CI database and takes
# the top to global placement in folders of its own, so that no run of
# the main flow is overwritten. signoff --early then reads the result.
TOP_CI_LANE_DB := build/rse_lane/ci/results/asap7/rse_lane/base/3_3_place_gp.odb
TOP_CI_VIEWS   := $(TOP_BUILD)/ci_lane

top-ci:
	@mkdir -p $(TOP_BUILD)/ci && date +%s >$(TOP_BUILD)/ci/start
	$(call top_lane_views,$(TOP_CI_VIEWS),$(TOP_CI_LANE_DB),)
	$(call top_synth,ci,$(TOP_CI_VIEWS))
	$(call top_floorplan,ci,$(TOP_CI_VIEWS))
	$(call top_place,ci,$(TOP_CI_VIEWS),$(TOP_GP_STEPS),3_3_place_gp.odb)
	@echo "top-ci: $$(( $$(date +%s) - $$(cat $(TOP_BUILD)/ci/start) )) s"

# ==================================================================
# results
# ==================================================================

# Feed points of the package bumps for sign-off's power sources
top-bumps: top-floorplan
	$(TOP_STAGE) $(TOP_BUILD)/main/bumps.stamp \
	  $(call TOP_FILES,$(call TOP_RESULTS,main)/2_floorplan.odb flow/rse_top/bumps.py) \
	  --out $(TOP_BUILD)/bumps.toml \
	  -- openroad -python -exit -no_init -no_splash flow/rse_top/bumps.py \
	     --db $(call TOP_RESULTS,main)/2_floorplan.odb --out $(TOP_BUILD)/bumps.toml

top-report: top-place
	TOP_REPORT=$(call TOP_REPORTS,main)/place_timing.rpt \
	  $(call TOP_ORFS,main,$(TOP_IMPL_VIEWS)) run RUN_SCRIPT=$(CURDIR)/flow/rse_top/report_place.tcl
