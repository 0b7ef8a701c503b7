# ------------------------------------------------------------------
# eco.tcl    last repairs on the routed database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# ---- parasitics --------------------------------------------------
# Extracted as sign-off extracts them, with the cut resistances in
# ohms, and read into each corner.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(ECO_RESULTS)/6_eco_before.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---- state before the edits ----------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ---- edits ---------------------------------------------------------
remove_fillers
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose

# Legalization moves what it must. With every old cell locked, 137 new
# cells found no site within reach (DPL-0036).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name]
       || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
detailed_placement

# ---- rerouting -----------------------------------------------------
# Every wire goes, and global and detailed routing start again on the
# repaired placement. With only the touched nets ripped up after an
# incremental global route, the stock router met the old wires with
# over a million markers in its first pass.
set ripped 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
utl::info FLW 931 "ECO: [llength $changed] new or resized cells, $ripped nets to route again"

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 50 -verbose

# Detailed routing, fill and the final report follow in the stock
# steps of the eco variant.
orfs_write_db $::env(ECO_RESULTS)/5_1_grt.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/5_1_grt.sdc
