# ------------------------------------------------------------------
# top_eco.mk    top ECO on the routed database
# ------------------------------------------------------------------

.PHONY: top-eco top-eco-first top-eco-run top-eco-round

# The ECO reads a routed top with its extracted parasitics and leaves a
# globally routed 5_1_grt.odb, whose detailed route, fill and final
# report follow in the stock steps; the GDS of the last round merges the
# lane's in a stage of its own (top_gds). The timer holds one mode at a time,
# so eco.tcl runs one session a mode, each on the database of the one
# before. The repair sessions run on 4 threads and the detailed route
# and the steps after it on 8, so that a round and a lane round (6
# threads) share the 15 cores; each count is fixed, so that the runs
# repeat exactly.
#
# The first round (variant eco1) reads the base variant and routes every
# signal net again after its check session; a second round (variant eco)
# repairs the routed first round in its function and shift sessions and
# routes only the nets it touched. An edit round (variant eco3e,
# TOP_ECO_EDITS) then runs one session, eco_edits.tcl, which balances the
# clock regions on the second round's extracted clock wires, moves clock
# sinks far from their leaf to a nearer one, takes critical loads out from
# behind wide buffers, moves delay cells beside the lane inputs they drive
# and lays the lanes' scan outputs to the south ports along the margins,
# and then routes every signal net again. Repair needs those clock nets
# routed and extracted, so it runs in the rounds after the edits: the
# third (variant eco3) and the fourth (variant eco4, the final layout),
# each on the routed round before it.
#
# The first three rounds (make top-eco-first) read the views of the
# lane's base layout, as the top's base build does, so that they too run
# beside the lane's ECO rounds; the last two repair the top on the views
# of the lane's last round, which sign-off reads.
TOP_FINAL_VARIANT := eco4
TOP_ECO_WORK    ?= $(TOP_WORK)
TOP_ECO_RESULTS  = $(TOP_BUILD)/$(1)/results/asap7/rse_top/$(2)
TOP_ECO_LOGS     = $(TOP_BUILD)/$(1)/logs/asap7/rse_top/$(2)
TOP_ECO_VIEWS   ?= $(TOP_LANE_VIEWS)
TOP_ECO_ORFS     = $(call TOP_ORFS,$(TOP_ECO_WORK),$(TOP_ECO_VIEWS),4,$(TOP_DONT_USE_CTS)) FLOW_VARIANT=$(1)
TOP_ECO_ROUTE    = $(call TOP_ORFS,$(TOP_ECO_WORK),$(TOP_ECO_VIEWS),8,$(TOP_DONT_USE_CTS)) FLOW_VARIANT=$(1)

# $(1) work folder, $(2) lane views, $(3) variant read, $(4) variant
# written, $(5) 1 for an edit round
define top_eco
	@mkdir -p $(call TOP_ECO_RESULTS,$(1),$(4))
	$(TOP_STAGE) $(TOP_BUILD)/$(1)/$(4).stamp \
	  $(call TOP_FILES,$(call TOP_ECO_RESULTS,$(1),$(3))/6_final.odb) \
	  $(call TOP_FILES,$(2)/rse_lane.lef $(2)/rse_lane_slow.lib $(2)/rse_lane_fast.lib) \
	  $(call TOP_FILES,flow/rse_top/eco.tcl flow/common/extract.tcl flow/rse_top/func.sdc flow/rse_top/shift.sdc) \
	  $(call TOP_FILES,flow/rse_top/fastroute.tcl flow/rse_top/detail_route.tcl flow/rse_top/final_rc.tcl) \
	  $(if $(5),$(call TOP_FILES,flow/rse_top/eco_edits.tcl)) \
	  $(call TOP_SETTINGS,design corners routing finishing,detailed route) \
	  --out $(call TOP_ECO_RESULTS,$(1),$(4))/6_final.odb \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-eco-round \
	       TOP_ECO_WORK=$(1) TOP_ECO_VIEWS=$(2) TOP_ECO_FROM=$(3) TOP_ECO_TO=$(4) $(if $(5),TOP_ECO_EDITS=1)
endef

# $(1) mode step, $(2) database read, $(3) database written
define top_eco_session
	$(call TOP_ECO_ORFS,$(TOP_ECO_TO)) run RUN_SCRIPT=$(CURDIR)/flow/rse_top/eco.tcl RUN_LOG_NAME_STEM=6_eco_$(1) \
	  ECO_STEP=$(1) ECO_DB=$(2) ECO_OUT=$(3) ECO_SPEF=$(TOP_ECO_SPEF) ECO_ESTIMATE=$(TOP_ECO_ESTIMATE) \
	  ECO_FUNC_SDC=$(CURDIR)/flow/rse_top/func.sdc ECO_SHIFT_SDC=$(CURDIR)/flow/rse_top/shift.sdc \
	  ECO_KEEP=$(TOP_ECO_OUT)/6_eco_shift.cells ECO_ROOM=$(TOP_ECO_OUT)/6_eco_func.room

endef

top-eco-first: top-final
	$(call top_eco,$(TOP_WORK),$(TOP_IMPL_VIEWS),base,eco1)
	$(call top_eco,$(TOP_WORK),$(TOP_IMPL_VIEWS),eco1,eco)
	$(call top_eco,$(TOP_WORK),$(TOP_IMPL_VIEWS),eco,eco3e,1)

# The layout so far holds the abstract of the lane's base layout, on
# whose views it was built, so the final views must bring the same
# abstract.
top-eco: top-eco-first top-lane-views
	cmp $(TOP_IMPL_VIEWS)/rse_lane.lef $(TOP_LANE_VIEWS)/rse_lane.lef || \
	  { echo "top-eco: the lane's final abstract differs from its base layout's" >&2; exit 1; }
	$(call top_eco,$(TOP_WORK),$(TOP_LANE_VIEWS),eco3e,eco3)
	$(call top_eco,$(TOP_WORK),$(TOP_LANE_VIEWS),eco3,$(TOP_FINAL_VARIANT))
	$(call top_gds,$(TOP_WORK),$(TOP_LANE_VIEWS),$(TOP_FINAL_VARIANT),$(LANE_GDS))

TOP_ECO_IN    = $(call TOP_ECO_RESULTS,$(TOP_ECO_WORK),$(TOP_ECO_FROM))
TOP_ECO_OUT   = $(call TOP_ECO_RESULTS,$(TOP_ECO_WORK),$(TOP_ECO_TO))
TOP_ECO_SPEF  = $(TOP_ECO_OUT)/6_eco_base.spef
TOP_ECO_CHECK = $(filter base,$(TOP_ECO_FROM))
TOP_ECO_SHIFT = $(if $(TOP_ECO_CHECK),6_eco_shift.odb,5_1_grt.odb)
TOP_ECO_ESTIMATE = $(if $(TOP_ECO_CHECK),global_routing,placement)
TOP_ECO_EDITS   ?=

# The extraction is sign-off's, in a session of its own.
top-eco-round:
	@mkdir -p $(TOP_ECO_OUT) $(call TOP_ECO_LOGS,$(TOP_ECO_WORK),$(TOP_ECO_TO))
	EXTRACT_DB=$(TOP_ECO_IN)/6_final.odb EXTRACT_SPEF=$(TOP_ECO_SPEF).part \
	  EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -exit -no_init -no_splash -threads 4 \
	  -log $(call TOP_ECO_LOGS,$(TOP_ECO_WORK),$(TOP_ECO_TO))/6_eco_extract.log flow/common/extract.tcl
	mv $(TOP_ECO_SPEF).part $(TOP_ECO_SPEF)
	$(if $(TOP_ECO_EDITS),$(top_eco_edit_round),$(top_eco_repair_round))

define top_eco_edit_round
	$(call TOP_ECO_ORFS,$(TOP_ECO_TO)) run RUN_SCRIPT=$(CURDIR)/flow/rse_top/eco_edits.tcl \
	  RUN_LOG_NAME_STEM=6_eco_edit ECO_DB=$(TOP_ECO_IN)/6_final.odb ECO_OUT=$(TOP_ECO_OUT)/5_1_grt.odb \
	  ECO_SPEF=$(TOP_ECO_SPEF) ECO_FUNC_SDC=$(CURDIR)/flow/rse_top/func.sdc
	$(call TOP_ECO_ROUTE,$(TOP_ECO_TO)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
endef

define top_eco_repair_round
	$(call top_eco_session,func,$(TOP_ECO_IN)/6_final.odb,$(TOP_ECO_OUT)/6_eco_func.odb)
	$(call top_eco_session,shift,$(TOP_ECO_OUT)/6_eco_func.odb,$(TOP_ECO_OUT)/$(TOP_ECO_SHIFT))
	$(if $(TOP_ECO_CHECK),$(call top_eco_session,check,$(TOP_ECO_OUT)/6_eco_shift.odb,$(TOP_ECO_OUT)/5_1_grt.odb))
	$(call TOP_ECO_ROUTE,$(TOP_ECO_TO)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
endef
