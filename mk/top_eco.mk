# ------------------------------------------------------------------
# top_eco.mk    top ECO on the routed database
# ------------------------------------------------------------------

.PHONY: top-eco top-eco-run

# The ECO reads the routed top of the base variant with its extracted
# parasitics and leaves a globally routed 5_1_grt.odb in the eco
# variant, whose detailed route, fill, final report and GDS follow in
# the stock steps. The timer holds one mode at a time, so eco.tcl runs
# in three sessions (func, shift, check), each on the database of the
# one before. The repair sessions run on 4 threads and the detailed
# route and the steps after it on 12, since its last session routes
# every signal net again; each count is fixed, so that the runs repeat
# exactly.
TOP_ECO_WORK    ?= $(TOP_WORK)
TOP_ECO_RESULTS  = $(TOP_BUILD)/$(1)/results/asap7/rse_top/eco
TOP_ECO_LOGS     = $(TOP_BUILD)/$(1)/logs/asap7/rse_top/eco
TOP_ECO_SPEF     = $(call TOP_ECO_RESULTS,$(TOP_ECO_WORK))/6_eco_base.spef
TOP_ECO_ORFS     = $(call TOP_ORFS,$(TOP_ECO_WORK),$(TOP_LANE_VIEWS),4,$(TOP_DONT_USE_CTS)) FLOW_VARIANT=eco
TOP_ECO_ROUTE    = $(call TOP_ORFS,$(TOP_ECO_WORK),$(TOP_LANE_VIEWS),12,$(TOP_DONT_USE_CTS)) FLOW_VARIANT=eco

# $(1) work folder, $(2) lane views
define top_eco
	@mkdir -p $(call TOP_ECO_RESULTS,$(1))
	$(TOP_STAGE) $(TOP_BUILD)/$(1)/eco.stamp \
	  $(call TOP_FILES,$(call TOP_RESULTS,$(1))/6_final.odb) \
	  $(call TOP_FILES,$(2)/rse_lane.lef $(2)/rse_lane_slow.lib $(2)/rse_lane_fast.lib) \
	  $(call TOP_FILES,flow/rse_top/eco.tcl flow/common/extract.tcl flow/rse_top/func.sdc flow/rse_top/shift.sdc) \
	  $(call TOP_FILES,flow/rse_top/fastroute.tcl flow/rse_top/detail_route.tcl flow/rse_top/final_rc.tcl) \
	  $(call TOP_SETTINGS,design corners routing finishing,detailed route) \
	  --out $(call TOP_ECO_RESULTS,$(1))/6_final.odb --out $(call TOP_ECO_RESULTS,$(1))/6_final.gds \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-eco-run TOP_ECO_WORK=$(1)
endef

# $(1) mode step, $(2) database read, $(3) database written
define top_eco_session
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rse_top/eco.tcl RUN_LOG_NAME_STEM=6_eco_$(1) \
	  ECO_STEP=$(1) ECO_DB=$(2) ECO_OUT=$(3) ECO_SPEF=$(TOP_ECO_SPEF) \
	  ECO_FUNC_SDC=$(CURDIR)/flow/rse_top/func.sdc ECO_SHIFT_SDC=$(CURDIR)/flow/rse_top/shift.sdc \
	  ECO_KEEP=$(call TOP_ECO_RESULTS,$(TOP_ECO_WORK))/6_eco_shift.cells

endef

top-eco: top-final
	$(call top_eco,$(TOP_WORK),$(TOP_LANE_VIEWS))

# Extraction as sign-off does it, in a session of its own
$(TOP_BUILD)/%/results/asap7/rse_top/eco/6_eco_base.spef: \
  $(TOP_BUILD)/%/results/asap7/rse_top/base/6_final.odb flow/common/extract.tcl
	@mkdir -p $(dir $@) $(call TOP_ECO_LOGS,$*)
	EXTRACT_DB=$< EXTRACT_SPEF=$@.part EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -exit -no_init -no_splash -threads 4 -log $(call TOP_ECO_LOGS,$*)/6_eco_extract.log \
	  flow/common/extract.tcl
	mv $@.part $@

top-eco-run: $(TOP_ECO_SPEF)
	$(call top_eco_session,func,$(call TOP_RESULTS,$(TOP_ECO_WORK))/6_final.odb,$(call TOP_ECO_RESULTS,$(TOP_ECO_WORK))/6_eco_func.odb)
	$(call top_eco_session,shift,$(call TOP_ECO_RESULTS,$(TOP_ECO_WORK))/6_eco_func.odb,$(call TOP_ECO_RESULTS,$(TOP_ECO_WORK))/6_eco_shift.odb)
	$(call top_eco_session,check,$(call TOP_ECO_RESULTS,$(TOP_ECO_WORK))/6_eco_shift.odb,$(call TOP_ECO_RESULTS,$(TOP_ECO_WORK))/5_1_grt.odb)
	$(TOP_ECO_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
