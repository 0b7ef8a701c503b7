# ------------------------------------------------------------------
# place_repair.tcl    setup repair after detailed placement
# ------------------------------------------------------------------

# Setup only. Hold waits for the clock tree, whose latencies decide it.
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
utl::info FLW 971 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
