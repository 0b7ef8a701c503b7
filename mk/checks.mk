# ------------------------------------------------------------------
# checks.mk    scan, reset, timing, layout, clock and IR checks
# ------------------------------------------------------------------

.PHONY: checks check-scan-lane check-scan-top check-reset-lane check-reset-top \
        check-flat-timing check-layout-top check-layout-lane check-clock-slew-lane check-clock-slew-top \
        check-ir-map check-vt-lane check-vt-top checks-placed-spef checks-selftest

CHECKS         := $(CURDIR)/build/checks
CHECK_STAGE    ?= 6_final

# ---- inputs --------------------------------------------------------
# Each defaults to the level's final stage of the main run after its
# ECO (the lane's last ECO round, CHECK_VARIANT, and the top's last ECO
# round, CHECK_TOP_VARIANT), and any can be given on make's command
# line. The scan chains are the base run's, which the ECOs
# leave as they are.
CHECK_VARIANT     ?= $(LANE_FINAL_VARIANT)
CHECK_TOP_VARIANT ?= $(TOP_FINAL_VARIANT)
CHECK_LANE_DB     ?= $(CURDIR)/build/rse_lane/$(LANE_WORK)/results/asap7/rse_lane/$(CHECK_VARIANT)/$(CHECK_STAGE).odb
CHECK_TOP_DB      ?= $(CURDIR)/build/rse_top/$(TOP_WORK)/results/asap7/rse_top/$(CHECK_TOP_VARIANT)/$(CHECK_STAGE).odb
CHECK_LANE_CHAINS ?= $(call LANE_REPORTS,$(LANE_WORK))/scan_chains.rpt
CHECK_TOP_CHAINS  ?= $(call TOP_REPORTS,$(TOP_WORK))/scan_chains.rpt
CHECK_LANE_SPEF   ?= $(CHECK_LANE_DB:.odb=.spef)
CHECK_TOP_SPEF    ?= $(CHECK_TOP_DB:.odb=.spef)
CHECK_LANE_VIEWS  ?= $(TOP_LANE_VIEWS)
CHECK_LANE_POWER  ?= build/signoff/rse_lane/power/instances.tsv
CHECK_TOP_POWER   ?= build/signoff/rse_top/power/instances.tsv
CHECK_TOP_BUMPS   ?= $(TOP_BUILD)/bumps.toml

# Flat timing reads the netlists and parasitics that each level's
# sign-off run timed. The lane's is the run of the lane in the top.
CHECK_TOP_SIGNOFF  ?= build/signoff/rse_top
CHECK_LANE_SIGNOFF ?= build/signoff/rse_lane

checks: check-scan-lane check-scan-top check-reset-lane check-reset-top check-flat-timing \
        check-layout-top check-layout-lane check-clock-slew-lane check-clock-slew-top check-ir-map \
        check-vt-lane check-vt-top

# ==================================================================
# scan and reset
# ==================================================================

check-scan-lane:
	python3 scripts/scan_shift.py --level lane --odb $(CHECK_LANE_DB) \
	  --chains $(CHECK_LANE_CHAINS) --out $(CHECKS)/scan_shift_lane

check-scan-top:
	python3 scripts/scan_shift.py --level top --odb $(CHECK_TOP_DB) --chains $(CHECK_TOP_CHAINS) \
	  --lane-odb $(CHECK_LANE_DB) --lane-chains $(CHECK_LANE_CHAINS) --out $(CHECKS)/scan_shift_top

# CHECK_RESET_SOURCE=netlist simulates the final netlists instead.
CHECK_RESET_SOURCE ?= rtl

check-reset-lane:
	python3 scripts/reset_sim.py --level lane --source $(CHECK_RESET_SOURCE) \
	  $(if $(filter netlist,$(CHECK_RESET_SOURCE)),--odb $(CHECK_LANE_DB)) \
	  --out $(CHECKS)/reset_sim_lane_$(CHECK_RESET_SOURCE)

check-reset-top:
	python3 scripts/reset_sim.py --level top --source $(CHECK_RESET_SOURCE) \
	  $(if $(filter netlist,$(CHECK_RESET_SOURCE)),--odb $(CHECK_TOP_DB) --lane-odb $(CHECK_LANE_DB)) \
	  --out $(CHECKS)/reset_sim_top_$(CHECK_RESET_SOURCE)

# ==================================================================
# timing
# ==================================================================

check-flat-timing:
	python3 scripts/flat_timing.py --top-signoff $(CHECK_TOP_SIGNOFF) --lane-signoff $(CHECK_LANE_SIGNOFF) \
	  --top-db $(CHECK_TOP_DB) --lane-db $(CHECK_LANE_DB) $(CHECK_FLAT_ARGS) --out $(CHECKS)/flat_timing

check-clock-slew-lane:
	python3 scripts/clock_slew.py --level lane --odb $(CHECK_LANE_DB) \
	  $(if $(wildcard $(CHECK_LANE_SPEF)),--spef $(CHECK_LANE_SPEF)) --out $(CHECKS)/clock_slew_lane

check-clock-slew-top:
	python3 scripts/clock_slew.py --level top --odb $(CHECK_TOP_DB) --lane-views $(CHECK_LANE_VIEWS) \
	  $(if $(wildcard $(CHECK_TOP_SPEF)),--spef $(CHECK_TOP_SPEF)) --out $(CHECKS)/clock_slew_top

# Estimated SPEF of placed databases, until the levels are routed.
# Point CHECK_LANE_SPEF and CHECK_TOP_SPEF at these files to use them.
checks-placed-spef:
	@mkdir -p $(CHECKS)/spef
	SPEF_DB=$(CHECK_LANE_DB) SPEF_OUT=$(CHECKS)/spef/rse_lane.spef \
	  openroad -exit -no_init -no_splash -threads 4 flow/common/placed_spef.tcl
	SPEF_DB=$(CHECK_TOP_DB) SPEF_OUT=$(CHECKS)/spef/rse_top.spef \
	  openroad -exit -no_init -no_splash -threads 4 flow/common/placed_spef.tcl

# ==================================================================
# layout
# ==================================================================

check-layout-top:
	python3 scripts/check_layout.py --level top --odb $(CHECK_TOP_DB) \
	  --config $(TOP_CONFIG) --targets scripts/check_layout_top.toml --report $(CHECKS)/layout_top/summary.txt

check-layout-lane:
	python3 scripts/check_layout.py --level lane --odb $(CHECK_LANE_DB) \
	  --synth $(call LANE_REPORTS,$(LANE_WORK))/synth_stat.txt --config $(LANE_CONFIG) \
	  --report $(CHECKS)/layout_lane/summary.txt

# The SLVT share of each level's final layout, after its ECO, whose
# repairs may swap cells to SLVT.
check-vt-lane:
	python3 scripts/vt_share.py --level lane --odb $(CHECK_LANE_DB) --limit $(LANE_SLVT_MAX) \
	  --out $(CHECKS)/vt_lane

check-vt-top:
	python3 scripts/vt_share.py --level top --odb $(CHECK_TOP_DB) --limit $(TOP_SLVT_MAX) \
	  --out $(CHECKS)/vt_top

# ==================================================================
# power grid
# ==================================================================

# Static IR drop of both levels at 1.25 times the peak power, added
# for every lane at its place in the top. The power tables are those
# of the levels' sign-off power checks, and the top's exists only
# after the top's full sign-off run.
check-ir-map: top-bumps
	python3 scripts/ir_map.py --lane-odb $(CHECK_LANE_DB) --top-odb $(CHECK_TOP_DB) \
	  --lane-power $(CHECK_LANE_POWER) --top-power $(CHECK_TOP_POWER) --bumps $(CHECK_TOP_BUMPS) \
	  --out $(CHECKS)/ir_map

# ==================================================================
# self-test
# ==================================================================

# Every check is fed one bad input and must fail on it.
checks-selftest:
	python3 scripts/checks_selftest.py --out $(CHECKS)/selftest
