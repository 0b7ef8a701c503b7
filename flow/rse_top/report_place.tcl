# ------------------------------------------------------------------
# report_place.tcl    placed top timing at the slow corner
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(TOP_REPORT)

# ---- summary -----------------------------------------------------
# Setup binds at the slow corner, so the worst setup figures are its.
report_wns -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report

# ---- worst paths -------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
