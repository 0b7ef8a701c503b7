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
