# ------------------------------------------------------------------
# lane.mk    lane partition flow targets
# ------------------------------------------------------------------

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-eco \
        lane-ci lane-check lane-images

FLOW_HOME      ?= /opt/orfs/flow
LANE_CONFIG    := flow/rse_lane/config.mk
LANE_BUILD     := $(CURDIR)/build/rse_lane
LANE_STAGE     := flow/common/stage.sh
LANE_SETTINGS   = $(foreach s,$(1),--section $(LANE_CONFIG):$(s)) \
                  $(if $(2),--section '$(LANE_CONFIG):$(2)')
LANE_FILES      = $(foreach f,$(1),--in $(f))

# The platform sets DONT_USE_CELLS itself, so the lane's list goes on
# make's command line. DFFHQx4 and DFFLQx4 have no scan twin.
LANE_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# From the clock tree on, hold repair may use the HB delay cells, which
# the platform's *xp* pattern bars with the weak gates.
LANE_DONT_USE_CTS := *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
                     N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# ABC sees SLVT cells as no larger than the others and gave them 30%
# of the netlist. Synthesis therefore maps to LVT and RVT, and SLVT
# comes in only where placement's repair needs it.
LANE_SYNTH_DONT_USE := $(LANE_DONT_USE) *_ASAP7_75t_SL

# ORFS in one work folder; $(1) names the folder under build/rse_lane,
# $(2) gives the cells barred and $(3) the threads (4 unless given).
# Each stage keeps its thread count, so that its runs repeat exactly.
LANE_ORFS       = $(MAKE) --no-print-directory -C $(LANE_BUILD) -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) WORK_HOME=$(LANE_BUILD)/$(1) \
                  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(or $(3),4) DONT_USE_CELLS='$(2)'
LANE_RESULTS    = $(LANE_BUILD)/$(1)/results/asap7/rse_lane/base
LANE_REPORTS    = $(LANE_BUILD)/$(1)/reports/asap7/rse_lane/base
LANE_LOGS       = $(LANE_BUILD)/$(1)/logs/asap7/rse_lane/base

LANE_SLVT_MAX  := $(shell sed -n 's/^export VT_SLVT_MAX *= *//p' $(LANE_CONFIG))
LANE_RTL       := rtl/common/rse_pkg.sv \
                  $(filter-out %/rse_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                  $(sort $(wildcard rtl/lane/*.sv))

# ==================================================================
# stages
# ==================================================================

# $(1) work folder
define lane_synth
	@mkdir -p $(LANE_BUILD)/$(1)
	$(LANE_STAGE) $(LANE_BUILD)/$(1)/synth.stamp \
	  $(call LANE_FILES,$(LANE_RTL) flow/rse_lane/flow.sdc) \
	  $(call LANE_FILES,flow/common/synth.tcl flow/common/abc_map.script) \
	  $(call LANE_SETTINGS,design corners synthesis) \
	  --out $(call LANE_RESULTS,$(1))/1_synth.odb \
	  -- $(call LANE_ORFS,$(1),$(LANE_SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys do-1_synth
	VT_DB=$(call LANE_RESULTS,$(1))/1_synth.odb VT_SLVT_MAX=$(LANE_SLVT_MAX) \
	  VT_REPORT=$(call LANE_REPORTS,$(1))/synth_vt.rpt \
	  openroad -exit -no_init -threads 4 flow/common/vt_count.tcl
endef

define lane_floorplan
	$(LANE_STAGE) $(LANE_BUILD)/$(1)/floorplan.stamp \
	  $(call LANE_FILES,$(call LANE_RESULTS,$(1))/1_2_yosys.v $(call LANE_RESULTS,$(1))/1_synth.sdc) \
	  $(call LANE_FILES,flow/rse_lane/floorplan.tcl flow/rse_lane/tapcell.tcl) \
	  $(call LANE_FILES,flow/rse_lane/pdn.tcl flow/rse_lane/pdn_slots.tcl flow/common/scan_swap.tcl) \
	  $(call LANE_SETTINGS,design corners floorplan routing repair) \
	  --out $(call LANE_RESULTS,$(1))/2_floorplan.odb \
	  -- $(call LANE_ORFS,$(1),$(LANE_DONT_USE)) do-floorplan
endef

# $(2) the ORFS steps of placement to run
define lane_place
	$(LANE_STAGE) $(LANE_BUILD)/$(1)/place.stamp \
	  $(call LANE_FILES,$(call LANE_RESULTS,$(1))/2_floorplan.odb $(call LANE_RESULTS,$(1))/2_floorplan.sdc) \
	  $(call LANE_FILES,flow/rse_lane/pins.tcl flow/common/scan_stitch.tcl flow/common/place_repair.tcl) \
	  $(call LANE_FILES,flow/rse_lane/layer_rc.tcl) \
	  $(call LANE_SETTINGS,design corners placement routing repair) \
	  --out $(call LANE_RESULTS,$(1))/$(3) \
	  -- $(call LANE_ORFS,$(1),$(LANE_DONT_USE)) $(2)
endef

# $(2) the saved stage, $(3) the checks, $(4) the mode whose SDC is read
define lane_ci_checks
	$(call LANE_ORFS,$(1),$(LANE_DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl \
	  CI_DB=$(call LANE_RESULTS,$(1))/$(2).odb CI_CHECKS='$(3)' \
	  CI_SDC=$(CURDIR)/flow/rse_lane/$(4).sdc CI_MACRO_ORIENTS='R0 MY' CI_GATED_MODES=shift \
	  RUN_LOG_NAME_STEM=ci_$(2)_$(4)

endef

# $(1) work folder
define lane_cts
	$(LANE_STAGE) $(LANE_BUILD)/$(1)/cts.stamp \
	  $(call LANE_FILES,$(call LANE_RESULTS,$(1))/3_place.odb $(call LANE_RESULTS,$(1))/3_place.sdc) \
	  $(call LANE_FILES,flow/rse_lane/flow.sdc flow/common/cts_pre.tcl flow/common/cts_post.tcl) \
	  $(call LANE_FILES,flow/rse_lane/layer_rc.tcl) \
	  $(call LANE_SETTINGS,design corners routing repair,clock tree) \
	  --out $(call LANE_RESULTS,$(1))/4_cts.odb \
	  -- $(call LANE_ORFS,$(1),$(LANE_DONT_USE_CTS)) do-4_1_cts do-4_cts
endef

define lane_grt
	$(LANE_STAGE) $(LANE_BUILD)/$(1)/grt.stamp \
	  $(call LANE_FILES,$(call LANE_RESULTS,$(1))/4_cts.odb $(call LANE_RESULTS,$(1))/4_cts.sdc) \
	  $(call LANE_FILES,flow/rse_lane/layer_rc.tcl) \
	  $(call LANE_SETTINGS,design corners routing repair,global route) \
	  --out $(call LANE_RESULTS,$(1))/5_1_grt.odb \
	  -- $(call LANE_ORFS,$(1),$(LANE_DONT_USE_CTS),8) do-5_1_grt
endef

define lane_route
	$(LANE_STAGE) $(LANE_BUILD)/$(1)/route.stamp \
	  $(call LANE_FILES,$(call LANE_RESULTS,$(1))/5_1_grt.odb) \
	  $(call LANE_SETTINGS,design corners routing repair,detailed route) \
	  --out $(call LANE_RESULTS,$(1))/5_route.odb \
	  -- $(call LANE_ORFS,$(1),$(LANE_DONT_USE_CTS),8) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endef

define lane_finish
	$(LANE_STAGE) $(LANE_BUILD)/$(1)/finish.stamp \
	  $(call LANE_FILES,$(call LANE_RESULTS,$(1))/5_route.odb $(call LANE_RESULTS,$(1))/5_route.sdc) \
	  $(call LANE_SETTINGS,design corners routing,finishing) \
	  --out $(call LANE_RESULTS,$(1))/6_final.odb --out $(call LANE_RESULTS,$(1))/6_final.gds \
	  -- $(call LANE_ORFS,$(1),$(LANE_DONT_USE_CTS),8) do-finish do-gds
endef

# The ECO reads the routed database of the base variant with its
# extracted parasitics and leaves its globally routed 5_1_grt.odb in
# the eco variant, whose detailed route, fill, final report and GDS
# follow in the stock steps. The repair runs on 3 threads and the stock
# steps on 6, so that its runs repeat exactly. Each later round repairs
# the routed round before it on its own extraction:
#   eco, eco2, eco3  keep the clock wires and route every signal net
#                    again (eco.tcl, then eco_round2.tcl);
#   eco4 to eco6     keep every wire that the repairs do not touch and
#                    move far and late registers to other leaves
#                    (eco_round4.tcl); a detailed route that stops on a
#                    pin without an access point runs again
#                    (route_retry.tcl);
#   eco7, eco8       also buffer weak registers of long nets at the
#                    driver and keep the wires of large untouched nets
#                    (eco_round7.tcl);
#   eco9             also puts the far loads of a resistive net behind
#                    repeaters on free sites (eco_round9.tcl). It is the
#                    lane's final layout.
LANE_ECO_RESULTS   = $(LANE_BUILD)/$(1)/results/asap7/rse_lane/$(or $(2),eco)
LANE_FINAL_VARIANT := eco9

define lane_eco
	@mkdir -p $(call LANE_ECO_RESULTS,$(1))
	$(LANE_STAGE) $(LANE_BUILD)/$(1)/eco.stamp \
	  $(call LANE_FILES,$(call LANE_RESULTS,$(1))/6_final.odb $(call LANE_RESULTS,$(1))/6_final.sdc) \
	  $(call LANE_FILES,flow/common/eco.tcl flow/common/extract.tcl flow/rse_lane/func.sdc) \
	  $(call LANE_SETTINGS,design corners routing,finishing) \
	  --out $(call LANE_ECO_RESULTS,$(1))/6_final.odb --out $(call LANE_ECO_RESULTS,$(1))/6_final.gds \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-eco-run LANE_ECO_WORK=$(1)
endef

# $(1) work folder, $(2) variant read, $(3) variant written
define lane_eco_round
	@mkdir -p $(call LANE_ECO_RESULTS,$(1),$(3))
	$(LANE_STAGE) $(LANE_BUILD)/$(1)/$(3).stamp \
	  $(call LANE_FILES,$(call LANE_ECO_RESULTS,$(1),$(2))/6_final.odb $(call LANE_ECO_RESULTS,$(1),$(2))/6_final.sdc) \
	  $(call LANE_FILES,flow/common/eco.tcl flow/common/eco_round2.tcl flow/common/extract.tcl) \
	  $(call LANE_FILES,flow/rse_lane/func.sdc) \
	  $(call LANE_SETTINGS,design corners routing,finishing) \
	  --out $(call LANE_ECO_RESULTS,$(1),$(3))/6_final.odb --out $(call LANE_ECO_RESULTS,$(1),$(3))/6_final.gds \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-eco-run LANE_ECO_WORK=$(1) \
	       LANE_ECO_FROM=$(2) LANE_ECO_TO=$(3)
endef

# $(1) work folder, $(2) variant read, $(3) variant written
define lane_eco_keep
	@mkdir -p $(call LANE_ECO_RESULTS,$(1),$(3))
	$(LANE_STAGE) $(LANE_BUILD)/$(1)/$(3).stamp \
	  $(call LANE_FILES,$(call LANE_ECO_RESULTS,$(1),$(2))/6_final.odb $(call LANE_ECO_RESULTS,$(1),$(2))/6_final.sdc) \
	  $(call LANE_FILES,flow/common/eco.tcl flow/common/eco_round2.tcl flow/common/eco_round4.tcl) \
	  $(call LANE_FILES,flow/common/route_retry.tcl flow/common/extract.tcl flow/rse_lane/func.sdc) \
	  $(call LANE_SETTINGS,design corners routing,finishing) \
	  --out $(call LANE_ECO_RESULTS,$(1),$(3))/6_final.odb --out $(call LANE_ECO_RESULTS,$(1),$(3))/6_final.gds \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-eco-run LANE_ECO_WORK=$(1) \
	       LANE_ECO_FROM=$(2) LANE_ECO_TO=$(3) LANE_ECO_KEEP=1
endef

# As lane_eco_keep, with $(4) the round's own script, which runs
# eco_round4.tcl, and $(5) the scripts between them, if any
define lane_eco_script
	@mkdir -p $(call LANE_ECO_RESULTS,$(1),$(3))
	$(LANE_STAGE) $(LANE_BUILD)/$(1)/$(3).stamp \
	  $(call LANE_FILES,$(call LANE_ECO_RESULTS,$(1),$(2))/6_final.odb $(call LANE_ECO_RESULTS,$(1),$(2))/6_final.sdc) \
	  $(call LANE_FILES,flow/common/eco.tcl flow/common/eco_round2.tcl flow/common/eco_round4.tcl flow/common/$(4)) \
	  $(if $(5),$(call LANE_FILES,$(addprefix flow/common/,$(5)))) \
	  $(call LANE_FILES,flow/common/route_retry.tcl flow/common/extract.tcl flow/rse_lane/func.sdc) \
	  $(call LANE_SETTINGS,design corners routing,finishing) \
	  --out $(call LANE_ECO_RESULTS,$(1),$(3))/6_final.odb --out $(call LANE_ECO_RESULTS,$(1),$(3))/6_final.gds \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-eco-run LANE_ECO_WORK=$(1) \
	       LANE_ECO_FROM=$(2) LANE_ECO_TO=$(3) LANE_ECO_KEEP=1 LANE_ECO_TCL=flow/common/$(4)
endef

LANE_PLACE_STEPS := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
                    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
LANE_GP_STEPS    := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# ==================================================================
# targets
# ==================================================================

# The main flow works in build/rse_lane/$(LANE_WORK). A trial of a
# changed setting can run beside it, in a folder of its own, with
# LANE_WORK on make's command line.
LANE_WORK ?= main

lane-synth:
	$(call lane_synth,$(LANE_WORK))

lane-floorplan: lane-synth
	$(call lane_floorplan,$(LANE_WORK))

lane-place: lane-floorplan
	$(call lane_place,$(LANE_WORK),$(LANE_PLACE_STEPS),3_place.odb)
	VT_DB=$(call LANE_RESULTS,$(LANE_WORK))/3_place.odb VT_SLVT_MAX=$(LANE_SLVT_MAX) \
	  VT_REPORT=$(call LANE_REPORTS,$(LANE_WORK))/place_vt.rpt \
	  openroad -exit -no_init -threads 4 flow/common/vt_count.tcl
	$(call LANE_ORFS,$(LANE_WORK),$(LANE_DONT_USE)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	  REPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_timing

lane-cts: lane-place
	$(call lane_cts,$(LANE_WORK))

lane-grt: lane-cts
	$(call lane_grt,$(LANE_WORK))

lane-route: lane-grt
	$(call lane_route,$(LANE_WORK))

lane-final: lane-route
	$(call lane_finish,$(LANE_WORK))

lane-eco: lane-final
	$(call lane_eco,$(LANE_WORK))
	$(call lane_eco_round,$(LANE_WORK),eco,eco2)
	$(call lane_eco_round,$(LANE_WORK),eco2,eco3)
	$(call lane_eco_keep,$(LANE_WORK),eco3,eco4)
	$(call lane_eco_keep,$(LANE_WORK),eco4,eco5)
	$(call lane_eco_keep,$(LANE_WORK),eco5,eco6)
	$(call lane_eco_script,$(LANE_WORK),eco6,eco7,eco_round7.tcl)
	$(call lane_eco_script,$(LANE_WORK),eco7,eco8,eco_round7.tcl)
	$(call lane_eco_script,$(LANE_WORK),eco8,$(LANE_FINAL_VARIANT),eco_round9.tcl,eco_round7.tcl)

.PHONY: lane-eco-run
# LANE_ECO_FROM names the variant read (base unless given) and
# LANE_ECO_TO the variant written (eco unless given). A round on a
# routed round runs eco_round2.tcl, and one with LANE_ECO_KEEP=1
# eco_round4.tcl (or LANE_ECO_TCL), whose detailed route runs
# route_retry.tcl.
LANE_ECO_FROM ?= base
LANE_ECO_TO   ?= eco
LANE_ECO_KEEP ?=
LANE_ECO_TCL   = flow/common/$(if $(LANE_ECO_KEEP),eco_round4.tcl,$(if $(filter-out base,$(LANE_ECO_FROM)),eco_round2.tcl,eco.tcl))
LANE_ECO_IN    = $(LANE_BUILD)/$(LANE_ECO_WORK)/results/asap7/rse_lane/$(LANE_ECO_FROM)
LANE_ECO_OUT   = $(call LANE_ECO_RESULTS,$(LANE_ECO_WORK),$(LANE_ECO_TO))
lane-eco-run:
	@mkdir -p $(LANE_ECO_OUT)
	EXTRACT_DB=$(LANE_ECO_IN)/6_final.odb \
	  EXTRACT_SPEF=$(LANE_ECO_OUT)/6_eco_base.spef \
	  EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -exit -no_init -threads 3 flow/common/extract.tcl
	$(call LANE_ORFS,$(LANE_ECO_WORK),$(LANE_DONT_USE_CTS),3) $(if $(filter-out base,$(LANE_ECO_FROM)),FLOW_VARIANT=$(LANE_ECO_FROM)) \
	  run RUN_SCRIPT=$(CURDIR)/$(LANE_ECO_TCL) \
	  ECO_SPEF=$(LANE_ECO_OUT)/6_eco_base.spef \
	  ECO_SDC=$(CURDIR)/flow/rse_lane/func.sdc \
	  ECO_RESULTS=$(LANE_ECO_OUT) RUN_LOG_NAME_STEM=6_eco
	$(if $(LANE_ECO_KEEP),$(call lane_route_retry))
	$(call LANE_ORFS,$(LANE_ECO_WORK),$(LANE_DONT_USE_CTS),6) FLOW_VARIANT=$(LANE_ECO_TO) \
	  $(if $(LANE_ECO_KEEP),,do-5_2_route) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# A detailed route that stops on a pin without an access point, with
# the wires around it removed (FLW-0955), runs again, at most
# LANE_ROUTE_TRIES times in all.
LANE_ROUTE_TRIES ?= 6
LANE_ROUTE_LOG    = $(LANE_BUILD)/$(LANE_ECO_WORK)/logs/asap7/rse_lane/$(LANE_ECO_TO)/5_2_route.log
define lane_route_retry
	for try in $$(seq $(LANE_ROUTE_TRIES)); do \
	  rm -f $(LANE_ROUTE_LOG); \
	  $(call LANE_ORFS,$(LANE_ECO_WORK),$(LANE_DONT_USE_CTS),6) FLOW_VARIANT=$(LANE_ECO_TO) \
	    PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/common/route_retry.tcl do-5_2_route && break; \
	  grep -q 'FLW-0955' $(LANE_ROUTE_LOG) || exit 1; \
	  [ $$try -lt $(LANE_ROUTE_TRIES) ] || exit 1; \
	done
endef

lane-check:
	python3 scripts/check_layout.py --level lane \
	  --odb $(call LANE_RESULTS,$(LANE_WORK))/3_place.odb \
	  --synth $(call LANE_REPORTS,$(LANE_WORK))/synth_stat.txt \
	  --config $(LANE_CONFIG)

# CI runs the lane in a folder of its own up to global placement, so
# that a run of the main flow is never overwritten.
lane-ci:
	@mkdir -p $(LANE_BUILD)/ci && date +%s >$(LANE_BUILD)/ci/start
	$(call lane_synth,ci)
	$(call lane_floorplan,ci)
	$(call lane_ci_checks,ci,2_floorplan,macros supplies grid,flow)
	$(call lane_place,ci,$(LANE_GP_STEPS),3_3_place_gp.odb)
	$(foreach mode,func shift flow,$(call lane_ci_checks,ci,3_3_place_gp,constraints macros supplies,$(mode)))
	python3 scripts/check_layout.py --level lane --global-placement \
	  --odb $(call LANE_RESULTS,ci)/3_3_place_gp.odb \
	  --synth $(call LANE_REPORTS,ci)/synth_stat.txt \
	  --config $(LANE_CONFIG)
	@echo "lane-ci: $$(( $$(date +%s) - $$(cat $(LANE_BUILD)/ci/start) )) s"

# Pictures of the placed lane and its grid. The GUI needs an X
# server, which xvfb-run provides.
lane-images:
	@mkdir -p $(LANE_BUILD)/$(LANE_WORK)/images
	IMAGE_DB=$(call LANE_RESULTS,$(LANE_WORK))/3_place.odb IMAGE_PREFIX=$(LANE_BUILD)/$(LANE_WORK)/images/3_place \
	  xvfb-run -a openroad -exit -no_init -threads 4 flow/common/layout_images.tcl
