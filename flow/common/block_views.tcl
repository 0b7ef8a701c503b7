# ------------------------------------------------------------------
# lane_views.tcl    lane abstract and one corner's Liberty
# ------------------------------------------------------------------

# One corner a session: with two loaded, write_timing_model gives the
# fast view the slow corner's clock-to-output, which hides hold at the
# top.
set corner $::env(VIEW_CORNER)

# ---- libraries ---------------------------------------------------
# VIEW_LIBS holds the platform's cell libraries of this corner. The
# SRAMs inside the lane are found in the layout.
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}

read_db $::env(LANE_DB)
set block [ord::get_db_block]
foreach master [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]] {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
}

# ---- constraints -------------------------------------------------
# The lane's flow constraints leave its test controls free, so the view
# keeps the scan arcs too. Its driving cell would be counted into every
# arc of the view, so set_driving_cell is dropped in this session.
proc set_driving_cell {args} {}
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed lane brings its extracted parasitics of this corner.
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  read_spef $::env(LANE_SPEF)
} else {
  estimate_parasitics -placement
}

# Once the lane has its clock tree, the arcs must carry it, as the
# insertion delay of the view does. Before that the clock stays ideal.
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts source latency into the arcs.
set_clock_latency -source 0 [all_clocks]

# ---- views -------------------------------------------------------
file mkdir $::env(LANE_VIEWS)
write_timing_model -library_name rse_lane_$corner $::env(LANE_VIEWS)/rse_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/rse_lane.lef
}
