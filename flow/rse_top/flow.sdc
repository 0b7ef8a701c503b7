# ------------------------------------------------------------------
# flow.sdc    block top constraints for the implementation flow
# ------------------------------------------------------------------

# The flow repairs one set of constraints, so it starts from the
# functional mode and frees what that mode holds still for shift.
source [file join $::env(TOP_FLOW_DIR) func.sdc]

# ==================================================================
# Scan enable
# ==================================================================

# Left free here, scan_enable lets the scan multiplexers and the AXI
# gate's test enable pass their paths, so chain hold is repaired. Each
# sign-off mode holds it by case analysis again.
unset_case_analysis [get_ports scan_enable]

# scan_enable is static in every sign-off mode, and its fan-out only
# needs the flow's slew and fan-out repair.
set_false_path -from [get_ports scan_enable]

# test_mode stays at 0. Freed, it would open the reset bypasses, and
# the reset ports would then reach the AXI handshake outputs within the
# cycle, a path that no sign-off mode has.
