# ------------------------------------------------------------------
# pins.tcl    block pins by edge, beside the lanes they serve
# ------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

set lane_west [expr {1e9}]
set lane_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rse_lane"} continue
  set box [$inst getBBox]
  set lane_west [expr {min($lane_west, [$box xMin] / double($dbu))}]
  set lane_east [expr {max($lane_east, [$box xMax] / double($dbu))}]
}

# Track centres of a vertical layer between two x positions, in um
proc vertical_tracks {layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set found {}
  foreach x [$grid getGridX] {
    set x [expr {$x / double($dbu)}]
    if {$x >= $from && $x <= $to} { lappend found $x }
  }
  return $found
}

# Places names left to right on every step-th track of a range
proc place_row {names layer edge from to step} {
  set tracks [vertical_tracks $layer $from $to]
  if {[llength $names] * $step > [llength $tracks]} {
    utl::error FLW 961 "[llength $names] pins do not fit on $layer between $from and $to um"
  }
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [lindex $tracks $index] $edge] \
      -pin_size {0.024 0.096} -force_to_die_boundary
    incr index $step
  }
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  lsort -dictionary $names
}

# ==================================================================
# West and east: ring and fill beside their lane
# ==================================================================

# Each block pin sits level with the lane pin on its net, on the same
# layer, so the wire crosses the west column or the east margin straight.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(ring_in|fill|ring_out)([0-3])_} $name -> group lane]} continue
  set lane_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getName] eq "u_lane$lane"} { set lane_pin $iterm }
  }
  if {$lane_pin eq ""} {
    utl::error FLW 962 "$name does not reach u_lane$lane directly"
  }
  set shape [lindex [[lindex [[$lane_pin getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set box   [$lane_pin getBBox]
  set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x     [expr {$group eq "ring_out" ? $width : 0}]
  set size  [list [expr {[$shape getDX] / double($dbu)}] [expr {[$shape getDY] / double($dbu)}]]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# ---- clock --------------------------------------------------------
# The clock enters on M4 at the west edge, level with the channel
# between lanes 1 and 2, where the lane clock spine and the register
# tree's root both sit. From the north-west corner it had taken 200 ps
# of wire at SS to reach either.
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rse_lane"} {
    lappend lane_boxes [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set lane_boxes [lsort -integer -index 0 $lane_boxes]
set channel [expr {([lindex $lane_boxes 1 1] + [lindex $lane_boxes 2 0]) / 2.0 / $dbu}]
set grid [$block findTrackGrid [$tech findLayer M4]]
set clock_y ""
foreach y [$grid getGridY] {
  set y [expr {$y / double($dbu)}]
  if {$clock_y eq "" || abs($y - $channel) < abs($clock_y - $channel)} {
    set clock_y $y
  }
}
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] -pin_size {0.096 0.024} -force_to_die_boundary

# ==================================================================
# Pass-through bus on M7 over the lanes
# ==================================================================

# Bit i enters at the north edge and leaves at the south edge on the
# same M7 track, so it crosses the lanes straight. Tracks within reach
# of the M7 supply straps of pdn.tcl stay free.
set strap_width $::env(TOP_M7_WIDTH)
set half_pitch  [expr {$::env(TOP_M7_PITCH) / 2.0}]
set first_strap [expr {[[$block getCoreArea] xMin] / double($dbu) + $::env(TOP_M7_OFFSET)}]
set clearance   0.25
set slots {}
foreach x [vertical_tracks M7 [expr {$lane_west + 1.0}] [expr {$lane_east - 1.0}]] {
  set phase [expr {fmod($x - $first_strap, $half_pitch)}]
  if {$phase < 0} { set phase [expr {$phase + $half_pitch}] }
  if {min($phase, $half_pitch - $phase) > $strap_width / 2 + $clearance} {
    lappend slots $x
  }
}

set bits [llength [ports pass_in*]]
if {[llength $slots] < $bits} {
  utl::error FLW 963 "$bits pass-through bits, only [llength $slots] free M7 tracks"
}
for {set bit 0} {$bit < $bits} {incr bit} {
  set x [lindex $slots [expr {int(($bit + 0.5) * [llength $slots] / $bits)}]]
  place_pin -pin_name "pass_in\[$bit\]"  -layer M7 -location [list $x $height] \
    -pin_size {0.032 0.128} -force_to_die_boundary
  place_pin -pin_name "pass_out\[$bit\]" -layer M7 -location [list $x 0] \
    -pin_size {0.032 0.128} -force_to_die_boundary
}

# ==================================================================
# North: clock, resets and AXI4-Lite over the west column
# ==================================================================

# The clock enable leads, nearest the clock gate and the reset
# synchronizers. The AXI slave and register file follow.
set axi   [lsearch -all -inline -not -exact [ports axi_*] axi_rst_n]
set north [concat {clk_axi_en rst_n axi_rst_n} $axi irq]
place_row $north M5 $height 2.0 [expr {$lane_west - 2.0}] 6

# ==================================================================
# South: test controls and scan
# ==================================================================

# Chains that enter a lane at its west edge and the top's own chains
# sit under the west column. Lane chains leave at the lane's east
# edge, so their scan outputs sit at the south-east corner.
set top_outputs  {}
set lane_outputs {}
foreach name [ports scan_out*] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < $::env(SCAN_CHAINS)} {
    lappend top_outputs $name
  } else {
    lappend lane_outputs $name
  }
}
set south [concat {test_mode scan_enable} [ports scan_in*] $top_outputs]
place_row $south M5 0 2.0 [expr {$lane_west - 2.0}] 8
place_row $lane_outputs M5 0 [expr {$lane_east - 40.0}] [expr {$width - 2.0}] 12
