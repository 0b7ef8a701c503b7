# ------------------------------------------------------------------
# resize.tcl    test_mode tree and setup repair of the placed netlist
# ------------------------------------------------------------------

# repair_design leaves a net under case analysis alone, and test_mode
# runs from the south edge to all four lanes. Its case analysis is
# lifted for one more round of slew and load repair, then restored.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# The stock placement stage repairs only slew and load. Setup is
# repaired here once, before legalization, so that the placed database
# carries buffered long wires and sized drivers on its real paths.
estimate_parasitics -placement
repair_timing_helper -setup
