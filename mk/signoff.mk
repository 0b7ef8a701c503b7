# ------------------------------------------------------------------
# signoff.mk    full sign-off of both levels and the own checks
# ------------------------------------------------------------------

.PHONY: signoff signoff-lane signoff-top

# A full run writes to the sign-off tool's own folder of each level,
# where the top's check of its hardened lanes looks for the lane's
# verdict. Each level is signed off after its ECO, which repairs the
# routed database (the last ECO variant, which both configurations
# judge). Once the lane is routed, its ECO rounds run beside the top's
# build and its first three ECO rounds, which read the views of the
# lane's base layout; the top's last two ECO rounds then read the views
# of the lane's last round, and the lane's sign-off runs beside them. The top's
# sign-off starts once both are done. After the own checks come the
# reset simulation of the final netlists and the hand-off with its
# check. Every step runs, each step's start and end go to
# build/signoff/steps.log, and the target fails if any step failed.
SIGNOFF_STEPS := build/signoff/steps.log

# The lane's sign-off shares the machine with the top's 4-thread
# stages, so it takes 10 of the 15 cores.
SIGNOFF_LANE_JOBS ?= 10

define signoff_step
echo "$$(date -u +%FT%TZ) start $(1)" >>$(SIGNOFF_STEPS); \
if $(2); then echo "$$(date -u +%FT%TZ) pass $(1)" >>$(SIGNOFF_STEPS); \
else echo "$$(date -u +%FT%TZ) FAIL $(1)" >>$(SIGNOFF_STEPS); status=1; fi
endef

signoff:
	@mkdir -p build/signoff; rm -f $(SIGNOFF_STEPS); status=0; \
	$(call signoff_step,lane-final,$(MAKE) --no-print-directory lane-final); \
	( $(call signoff_step,lane-eco,$(MAKE) --no-print-directory lane-eco); exit $$status ) & \
	lane_eco=$$!; \
	$(call signoff_step,top-eco-first,$(MAKE) --no-print-directory top-eco-first); \
	wait $$lane_eco || status=1; \
	( $(call signoff_step,signoff-lane,$(MAKE) --no-print-directory signoff-lane >/dev/null); exit $$status ) & \
	lane_signoff=$$!; \
	$(call signoff_step,top-eco,$(MAKE) --no-print-directory top-eco); \
	wait $$lane_signoff || status=1; \
	$(call signoff_step,signoff-top,$(MAKE) --no-print-directory signoff-top); \
	$(call signoff_step,checks,$(MAKE) --no-print-directory -k checks); \
	$(call signoff_step,reset-netlists,$(MAKE) --no-print-directory check-reset-lane check-reset-top CHECK_RESET_SOURCE=netlist); \
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff); \
	$(call signoff_step,handoff-check,$(MAKE) --no-print-directory handoff-check); \
	cat $(SIGNOFF_STEPS); exit $$status

signoff-lane:
	@mkdir -p build/signoff
	signoff run signoff/rse_lane.toml --out build/signoff/rse_lane -j $(SIGNOFF_LANE_JOBS) | tee build/signoff/rse_lane.log

signoff-top:
	@mkdir -p build/signoff
	signoff run signoff/rse_top.toml --out build/signoff/rse_top | tee build/signoff/rse_top.log
