# ------------------------------------------------------------------
# floorplan.tcl    lanes and top SRAMs placed by data flow
# ------------------------------------------------------------------

# Runs after die.tcl, whose plan sits in the top_plan namespace.

set block [ord::get_db_block]

# ==================================================================
# Lanes
# ==================================================================

# Flits enter each lane at its west edge and leave at its east edge,
# so all four lanes keep R0 and stack with lane 0 northmost.
foreach inst $top_plan::lanes y $top_plan::lane_y {
  place_macro -macro_name [$inst getName] -location [list $top_plan::lane_x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# ==================================================================
# Top SRAMs
# ==================================================================

# The descriptor and arrival-state SRAMs serve the tracker, which talks
# to all four lanes, so they stack at the block's middle height against
# the west edge. Mirrored, their pins face east toward the tracker and
# the lanes' west-edge pins.
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    lappend rams [list $inst [expr {[$master getWidth] * [$master getHeight]}]]
  }
}
if {[llength $rams] != 2} {
  utl::error FLW 955 "expected the two top SRAMs, found [llength $rams]"
}
lassign [lsort -integer -decreasing -index 1 $rams] larger smaller

set middle [expr {$top_plan::height / 2}]
set gap    1.08
set ram_x  [top_plan::up [expr {1.08 + $::env(MACRO_ROWS_HALO_X)}] $top_plan::grid_x]

set inst [lindex $larger 0]
set y [top_plan::up [expr {$middle + $gap / 2}] 2.16]
place_macro -macro_name [$inst getName] -location [list $ram_x $y] -orientation MY
$inst setPlacementStatus FIRM

set inst [lindex $smaller 0]
set height [top_plan::microns [[$inst getMaster] getHeight]]
set y [top_plan::down [expr {$middle - $gap / 2 - $height}] 2.16]
place_macro -macro_name [$inst getName] -location [list $ram_x $y] -orientation MY
$inst setPlacementStatus FIRM

