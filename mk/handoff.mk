# ------------------------------------------------------------------
# handoff.mk    block views for chip integration
# ------------------------------------------------------------------

.PHONY: handoff top-handoff handoff-sdc handoff-check handoff-check-selftest

# ==================================================================
# inputs
# ==================================================================

# Each level's final database is its last ECO variant's where one
# exists (the lane's LANE_FINAL_VARIANT, the top's TOP_FINAL_VARIANT), otherwise the
# base run's. The hand-off builds no layout, so the levels must have
# reached GDS before it runs.
HANDOFF_VARIANT = $(if $(wildcard $(1)/results/asap7/$(2)/$(3)/6_final.odb),$(3),base)
LANE_VARIANT   ?= $(call HANDOFF_VARIANT,$(LANE_BUILD)/$(LANE_WORK),rse_lane,$(LANE_FINAL_VARIANT))
TOP_VARIANT    ?= $(call HANDOFF_VARIANT,$(TOP_BUILD)/$(TOP_WORK),rse_top,$(TOP_FINAL_VARIANT))
HANDOFF_LANE    = $(LANE_BUILD)/$(LANE_WORK)/results/asap7/rse_lane/$(LANE_VARIANT)/6_final
HANDOFF_TOP     = $(TOP_BUILD)/$(TOP_WORK)/results/asap7/rse_top/$(TOP_VARIANT)/6_final
HANDOFF_RUN     = build/rse_top/$(TOP_WORK) $(TOP_VARIANT), build/rse_lane/$(LANE_WORK) $(LANE_VARIANT)

HANDOFF         ?= $(CURDIR)/build/handoff/rse_top
HANDOFF_THREADS ?= 4
HANDOFF_SRAMS   := fakeram7_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x32
HANDOFF_MODES   := func shift

# Sign-off's corner names, the flow's, and the platform's library
# lists. Each list is asked of ORFS once, on first use.
HANDOFF_CORNERS := ss tt ff
HANDOFF_FLOW_ss := slow
HANDOFF_FLOW_tt := typical
HANDOFF_FLOW_ff := fast
HANDOFF_LIBS_ss  = $(eval HANDOFF_LIBS_ss := $(call TOP_PRINT,WC_NLDM_LIB_FILES))$(HANDOFF_LIBS_ss)
HANDOFF_LIBS_tt  = $(eval HANDOFF_LIBS_tt := $(call TOP_PRINT,TC_NLDM_LIB_FILES))$(HANDOFF_LIBS_tt)
HANDOFF_LIBS_ff  = $(eval HANDOFF_LIBS_ff := $(call TOP_PRINT,BC_NLDM_LIB_FILES))$(HANDOFF_LIBS_ff)

# Libraries of one corner, the lane's view from the hand-off folder
HANDOFF_CORNER_LIBS = $(HANDOFF_LIBS_$(1)) \
                      $(foreach m,$(HANDOFF_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib) \
                      $(2)/rse_lane_$(HANDOFF_FLOW_$(1)).lib

# ==================================================================
# hand-off
# ==================================================================

# $(1) mode, $(2) corner, $(3) output SDC, $(4) offset from the mean
# in ps (the self-test's bad input only)
define handoff_sdc
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC_IN=flow/rse_top/$(1).sdc HANDOFF_SDC_OUT=$(3) \
	  HANDOFF_LIBS="$(call HANDOFF_CORNER_LIBS,$(2),$(HANDOFF))" HANDOFF_DB=$(HANDOFF_TOP).odb \
	  HANDOFF_SPEF=$(HANDOFF_TOP).spef HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_OFFSET_PS=$(or $(4),0) \
	  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/common/handoff_sdc.tcl \
	  -log $(basename $(3)).log

endef

# The Liberty of a corner is written from that corner's function SDC
# with the test controls left free, as flow.sdc leaves them.
# block_views.tcl drops set_driving_cell.
define handoff_view
	{ cat $(HANDOFF)/rse_top_func_$(1).sdc; grep -v '^source ' flow/rse_top/flow.sdc; } \
	  >$(HANDOFF)/views/rse_top_view_$(1).sdc
	VIEW_CORNER=$(HANDOFF_FLOW_$(1)) VIEW_LIBS="$(HANDOFF_LIBS_$(1))" \
	  VIEW_BLOCK_LIBS=$(HANDOFF)/rse_lane_$(HANDOFF_FLOW_$(1)).lib VIEW_NAME=rse_top VIEW_DIR=$(HANDOFF) \
	  VIEW_DB=$(HANDOFF_TOP).odb VIEW_SDC=$(HANDOFF)/views/rse_top_view_$(1).sdc VIEW_SPEF=$(HANDOFF_TOP).spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/common/block_views.tcl \
	  -log $(HANDOFF)/views/$(1).log

endef

# ASAP7 has one extraction rule set, so the SPEF of every corner is
# the same extraction, written once a corner for the integrator's
# corner setup.
define handoff_spef
	cp $(HANDOFF_TOP).spef $(HANDOFF)/rse_top_$(1).spef
	cp $(HANDOFF_LANE).spef $(HANDOFF)/rse_lane_$(1).spef

endef

handoff:
	@for file in $(HANDOFF_TOP).odb $(HANDOFF_TOP).gds $(HANDOFF_TOP).v $(HANDOFF_TOP).spef \
	    $(HANDOFF_LANE).v $(HANDOFF_LANE).spef \
	    $(foreach c,$(HANDOFF_CORNERS),$(TOP_LANE_VIEWS)/rse_lane_$(HANDOFF_FLOW_$(c)).lib); do \
	  [[ -s $$file ]] || { echo "handoff: missing $$file"; exit 1; }; \
	done
	@[[ $$(grep -c '^source .*func.sdc' flow/rse_top/flow.sdc) == 1 ]] || \
	  { echo "handoff: flow/rse_top/flow.sdc must source func.sdc exactly once"; exit 1; }
	@mkdir -p $(HANDOFF)/views
	rm -f $(HANDOFF)/rse_top* $(HANDOFF)/rse_lane* $(HANDOFF)/manifest.sha256
	cp $(foreach c,$(HANDOFF_CORNERS),$(TOP_LANE_VIEWS)/rse_lane_$(HANDOFF_FLOW_$(c)).lib) $(HANDOFF)/
	$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(call handoff_sdc,$(m),$(c),$(HANDOFF)/rse_top_$(m)_$(c).sdc)))
	$(foreach c,$(HANDOFF_CORNERS),$(call handoff_view,$(c)))
	$(foreach c,$(HANDOFF_CORNERS),$(call handoff_spef,$(c)))
	cp $(HANDOFF_TOP).gds $(HANDOFF)/rse_top.gds
	cp $(HANDOFF_TOP).v $(HANDOFF)/rse_top.v
	cp $(HANDOFF_LANE).v $(HANDOFF)/rse_lane.v
	cd $(HANDOFF) && sha256sum rse_top* rse_lane* >manifest.sha256
	@echo "handoff: $(HANDOFF) from $(HANDOFF_RUN)"

top-handoff: handoff

# ==================================================================
# checks
# ==================================================================

# Each hand-off SDC is read in a plain OpenSTA session with the
# hand-off netlist and SPEF, and its worst port-path slack must be
# sign-off's within 1 ps. HANDOFF_SIGNOFF is the top's sign-off run of
# the same layout.
HANDOFF_SIGNOFF ?= build/signoff/rse_top

# $(1) mode, $(2) corner, $(3) SDC, $(4) log; sets status to the
# session's exit code
define handoff_check_run
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$(call HANDOFF_CORNER_LIBS,$(2),$(HANDOFF))" \
	  CHECK_NETLIST=$(HANDOFF)/rse_top.v CHECK_TOP=rse_top CHECK_SDC=$(3) CHECK_SPEF=$(HANDOFF)/rse_top_$(2).spef \
	  CHECK_SIGNOFF_FACTS=$(HANDOFF_SIGNOFF)/timing/$(1)/$(shell echo $(2) | tr a-z A-Z)/sta.tsv \
	  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/common/handoff_check.tcl >$(4) 2>&1 \
	  && status=0 || status=$$?; grep '^CHECK' $(4) || echo "CHECK FAIL $(1) $(2): no result, see $(4)"
endef

# $(1) mode, $(2) corner
define handoff_check_one
	@$(call handoff_check_run,$(1),$(2),$(HANDOFF)/rse_top_$(1)_$(2).sdc,$(HANDOFF)/check/$(1)_$(2).log); \
	  grep -q '^CHECK PASS' $(HANDOFF)/check/$(1)_$(2).log && [[ $$status == 0 ]] || touch $(HANDOFF)/check/failed

endef

handoff-check:
	@mkdir -p $(HANDOFF)/check && rm -f $(HANDOFF)/check/failed
	$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(call handoff_check_one,$(m),$(c))))
	@if [[ -e $(HANDOFF)/check/failed ]]; then echo "handoff-check: FAIL"; exit 1; fi
	@echo "handoff-check: pass, $(words $(HANDOFF_MODES)) modes at $(words $(HANDOFF_CORNERS)) corners"

# A function SDC at SS whose references sit 50 ps off the mean must
# fail the check.
HANDOFF_SELFTEST ?= $(HANDOFF)/selftest

handoff-check-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	$(call handoff_sdc,func,ss,$(HANDOFF_SELFTEST)/rse_top_func_ss.sdc,50)
	@$(call handoff_check_run,func,ss,$(HANDOFF_SELFTEST)/rse_top_func_ss.sdc,$(HANDOFF_SELFTEST)/check.log); \
	if grep -q '^CHECK PASS' $(HANDOFF_SELFTEST)/check.log || [[ $$status == 0 ]]; then \
	  echo "handoff-check-selftest: FAIL, the check passed an SDC 50 ps off the mean"; exit 1; \
	fi; \
	echo "handoff-check-selftest: pass, the check failed the SDC 50 ps off the mean"

# ==================================================================
# IR pictures
# ==================================================================

# One picture a rail from the maps that check-ir-map leaves, copied
# into the run record.
IR_MAPS ?= $(CHECKS)/ir_map/maps

.PHONY: ir-pictures

ir-pictures:
	python3 scripts/ir_picture.py --maps $(IR_MAPS) --out $(CHECKS)/ir_picture \
	  --run "check-ir-map on build/rse_lane/$(LANE_WORK) and build/rse_top/$(TOP_WORK)"
	cp $(CHECKS)/ir_picture/ir_map_vdd.png $(CHECKS)/ir_picture/ir_map_vss.png runs/images/
