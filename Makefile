# ------------------------------------------------------------------
# Makefile    build, check and sign-off targets
# ------------------------------------------------------------------

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD      := build

.PHONY: all ci bench model function early check-layout signoff clean-signoff

all: ci

# ---- stage fragments ----------------------------------------------
include mk/model.mk
include mk/lane.mk
include mk/top.mk
include mk/checks.mk
include mk/formal.mk
include mk/top_eco.mk
include mk/rc.mk
include mk/handoff.mk
include mk/signoff.mk

# ---- bench and function checks ------------------------------------
bench:
	tb/run.sh

function:
	scripts/run_signoff.sh rse_lane function --only lock,design,bench
	scripts/run_signoff.sh rse_top function --only lock,design,bench

# ---- continuous integration ---------------------------------------
ci:
	scripts/ci.sh

# ---- run record pictures ------------------------------------------
# The flow's final report draws each routed level. The record keeps
# them scaled down, so the committed pictures are remade from here.
RECORD_IMAGES := runs/images
LANE_IMAGES    = build/rse_lane/$(LANE_WORK)/reports/asap7/rse_lane/$(or $(LANE_VARIANT),base)
TOP_IMAGES     = build/rse_top/$(TOP_WORK)/reports/asap7/rse_top/$(or $(TOP_VARIANT),base)

.PHONY: record-images
record-images:
	convert $(LANE_IMAGES)/final_all.webp.png -resize 1600x -colors 128 $(RECORD_IMAGES)/rse_lane_route.png
	convert $(LANE_IMAGES)/final_ir_drop.webp.png -resize 1600x -colors 64 $(RECORD_IMAGES)/rse_lane_ir.png
	convert $(TOP_IMAGES)/final_all.webp.png -resize 1000x -colors 128 $(RECORD_IMAGES)/rse_top_route.png
