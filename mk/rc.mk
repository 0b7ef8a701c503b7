# ------------------------------------------------------------------
# rc.mk    layer RC estimate against extraction
# ------------------------------------------------------------------

.PHONY: check-rc

FLOW_HOME ?= /opt/orfs/flow
RC_BUILD  := $(CURDIR)/build/rc
RC_NLDM   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ---- level -------------------------------------------------------
# LEVEL is lane or top and WORK the flow's work folder of that level.
# The extraction is sign-off's SS view of the same run's final layout.
LEVEL ?= lane
WORK  ?= $(if $(filter top,$(LEVEL)),pass3,pass2)
FIT   ?= 0

RC_DB     ?= build/rse_$(LEVEL)/$(WORK)/results/asap7/rse_$(LEVEL)/base/5_1_grt.odb
RC_SPEF   ?= build/signoff/rse_$(LEVEL)/parasitics/SS.spef
RC_SDC    ?= flow/rse_$(LEVEL)/func.sdc
RC_LAYERS ?= M2 M3 M4 M5 M6 M7

# A fit starts from the platform's values, a check reads the level's.
RC_FILE ?= $(if $(filter 1,$(FIT)),$(FLOW_HOME)/platforms/asap7/setRC.tcl,flow/rse_$(LEVEL)/layer_rc.tcl)
RC_OUT  ?= $(RC_BUILD)/$(LEVEL)_$(WORK)_$(if $(filter 1,$(FIT)),fit,check)

# ---- libraries at SS ---------------------------------------------
RC_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                  $(wildcard $(RC_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
RC_LANE_RAMS := fakeram7_128x64 fakeram7_64x256
RC_TOP_RAMS  := $(RC_LANE_RAMS) fakeram_256x64 fakeram7_256x32
RC_LIBS      ?= $(RC_CELL_LIBS) \
                $(if $(filter top,$(LEVEL)), \
                  $(foreach ram,$(RC_TOP_RAMS),$(RC_NLDM)/$(ram).lib) build/rse_top/lane/rse_lane_slow.lib, \
                  $(foreach ram,$(RC_LANE_RAMS),$(RC_NLDM)/$(ram).lib))

# ---- comparison --------------------------------------------------
check-rc:
	@mkdir -p $(RC_OUT)
	RC_DB=$(RC_DB) RC_SPEF=$(RC_SPEF) RC_SDC="$(RC_SDC)" RC_LIBS="$(strip $(RC_LIBS))" \
	  RC_FILE=$(RC_FILE) RC_LAYERS="$(RC_LAYERS)" RC_OUT=$(RC_OUT) RC_SPLIT=$(FIT) \
	  openroad -exit -no_splash -threads 4 flow/common/rc_compare.tcl -log $(RC_OUT)/rc_compare.log
	@cat $(RC_OUT)/summary.txt
