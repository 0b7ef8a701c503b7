# ------------------------------------------------------------------
# cts_pre.tcl    AXI clock and lane pins out of the tree build
# ------------------------------------------------------------------

# The tree builder times its sinks against clk alone. The AXI
# registers behind the generated clock clk_axi then read as arrival 0,
# and the latency balance delays the branch of the AXI gate and the
# lanes by about 600 ps to meet them. clk_axi is deleted for the build
# and created again when cts_post.tcl sources the SDC.
delete_generated_clock [get_clocks clk_axi]

# ---- lane clock pins ---------------------------------------------
# Left on the tree, the lanes became macro sinks, and the builder
# delayed the whole register tree by eleven buffers (290 ps) to meet
# their late insertion, after which the lanes needed delay buffers of
# their own. The lane pins therefore leave the net here, and
# cts_post.tcl drives them from a spine of their own.
set ::lane_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rse_lane"} continue
  set iterm [$inst findITerm clk]
  lappend ::lane_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts_pre: [llength $::lane_clock_pins] lane clock pins taken off the tree"

source $::env(COMMON_FLOW_DIR)/cts_pre.tcl
