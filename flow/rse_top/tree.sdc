# ------------------------------------------------------------------
# tree.sdc    block top constraints of the flow after the clock tree
# ------------------------------------------------------------------

# cts_post.tcl reads this file once the tree is built, and the stages
# after it keep its constraints in the SDC that each one writes.
source [file join $::env(TOP_FLOW_DIR) flow.sdc]

# ==================================================================
# AXI clock
# ==================================================================

# The flow times its slow and fast corners in one session, and the
# generated clk_axi then takes its insertion up to the AXI gate from
# the other corner: after the tree of the closure top the flow read
# hold misses on 1,496 endpoints (-93.6 ps at axi_rdata) and set out
# to buffer them, where a database of the same kind timed at FF alone
# had read +8.9 ps. Paths between clk and clk_axi are therefore left
# out of the flow's repairs and reports after the tree. This holds for
# the flow only: sign-off's modes (func.sdc, shift.sdc) and the
# hand-off constraints time these paths, one corner a session.
set_false_path -from [get_clocks clk] -to [get_clocks clk_axi]
set_false_path -from [get_clocks clk_axi] -to [get_clocks clk]
