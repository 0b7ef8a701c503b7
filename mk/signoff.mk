# ------------------------------------------------------------------
# signoff.mk    full sign-off of both levels and the own checks
# ------------------------------------------------------------------

.PHONY: signoff signoff-lane signoff-top

# A full run writes to the sign-off tool's own folder of each level,
# where the top's check of its hardened lanes looks for the lane's
# verdict. Each level is signed off after its ECO, which repairs the
# routed database (the eco variant, which both configurations judge),
# and the top is built on the lane's views after the lane's ECO. Every
# step runs, and the target fails if any failed.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory lane-eco || status=1; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory top-eco || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

signoff-lane:
	@mkdir -p build/signoff
	signoff run signoff/rse_lane.toml --out build/signoff/rse_lane | tee build/signoff/rse_lane.log

signoff-top:
	@mkdir -p build/signoff
	signoff run signoff/rse_top.toml --out build/signoff/rse_top | tee build/signoff/rse_top.log
