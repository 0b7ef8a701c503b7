# ------------------------------------------------------------------
# block_views.tcl    block abstract and one corner's Liberty
# ------------------------------------------------------------------

# One corner a session: with two loaded, write_timing_model gives the
# fast view the slow corner's clock-to-output, which hides hold at the
# next level.
set corner $::env(VIEW_CORNER)
set name   $::env(VIEW_NAME)

# ---- libraries ---------------------------------------------------
# VIEW_LIBS holds the platform's cell libraries of this corner, and
# VIEW_BLOCK_LIBS the same corner's views of hardened blocks inside.
# The SRAMs are found in the layout.
foreach file [concat $::env(VIEW_LIBS) $::env(VIEW_BLOCK_LIBS)] {
  read_liberty $file
}

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
foreach master [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]] {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
  }
}

# ---- constraints -------------------------------------------------
# The flow constraints leave the test controls free, so the view keeps
# the scan arcs too. A driving cell would be counted into every arc of
# the view, so set_driving_cell is dropped in this session.
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed block brings its extracted parasitics.
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# Once the block has its clock tree, the arcs must carry it, as the
# insertion delay of the view does. Before that the clock stays ideal.
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts source latency into the arcs.
set_clock_latency -source 0 [all_clocks]

# ---- views -------------------------------------------------------
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
