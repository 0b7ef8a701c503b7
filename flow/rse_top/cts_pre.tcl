# ------------------------------------------------------------------
# cts_pre.tcl    AXI clock out of the tree build, then common hook
# ------------------------------------------------------------------

# The tree builder times its sinks against clk alone. The AXI
# registers behind the generated clock clk_axi then read as arrival 0,
# and the latency balance delays the branch of the AXI gate and the
# lanes by about 600 ps to meet them. clk_axi is deleted for the build
# and created again when cts_post.tcl sources the SDC.
delete_generated_clock [get_clocks clk_axi]

source $::env(COMMON_FLOW_DIR)/cts_pre.tcl
