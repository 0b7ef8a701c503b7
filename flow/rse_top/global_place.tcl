# ------------------------------------------------------------------
# global_place.tcl    scan enable held out of placement repair
# ------------------------------------------------------------------

# Timing-driven placement rebuffers the scan enable's 4,000 loads and
# stops with RSZ-2008, so its net stays untouched until stitch.tcl
# releases it after placement. repair_design then builds its tree.
set scan_enable_port [[ord::get_db_block] findBTerm $::env(SCAN_ENABLE_PORT)]
set ::scan_enable_net [$scan_enable_port getNet]
set_dont_touch [get_nets [$::scan_enable_net getName]]
