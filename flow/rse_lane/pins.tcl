# ------------------------------------------------------------------
# pins.tcl    lane signal pins by edge
# ------------------------------------------------------------------

# Flits enter at the west edge and leave at the east edge. Fill,
# tracker, control and memory test come from the top's west column,
# and so do clk and rst_n, whose root and reset pipeline sit there.
# Scan enters west and leaves east, the way the chains are stitched.
set block [ord::get_db_block]
set west_patterns {ring_in_* fill_* trk_* csr_* mbist_* clk rst_n test_mode scan_enable scan_in*}
set east_patterns {ring_out_* scan_out*}

# ---- sides -------------------------------------------------------
set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach pattern $west_patterns {
    if {[string match $pattern $name]} { set side west }
  }
  foreach pattern $east_patterns {
    if {[string match $pattern $name]} { set side east }
  }
  switch $side {
    west    { lappend west $name }
    east    { lappend east $name }
    default { utl::error FLW 931 "port $name has no side in pins.tcl" }
  }
}

# ---- clock and reset ---------------------------------------------
# The clock enters at mid-height, so that its tree reaches the north
# and south halves alike.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set_io_pin_constraint -pin_names {clk rst_n} \
  -region left:[expr {$middle - 3.0}]-[expr {$middle + 3.0}]

# ---- edges -------------------------------------------------------
set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp $west {^(clk|rst_n)$}] -region left:*
set_io_pin_constraint -pin_names $east -region right:*
