# ------------------------------------------------------------------
# eco_round9.tcl    the lane's ninth ECO round: far loads of a
#                   resistive wire behind repeaters of their own, and
#                   new cells on free sites
# ------------------------------------------------------------------

# The ninth round runs as the seventh and eighth (eco_round7.tcl, which
# runs eco_round4.tcl), with two changes.
#
# Far loads. After the eighth round 22 load pins of one ingress mux
# select net, u_ingress/net12200, were over the slew limit at SS, up to
# 0.454 ns against 0.32 (lane_slack_14). Its BUFx24 driver and its four
# loads beside it read 23 to 42 ps; the 22 loads 10 to 27 um south of
# it read 367 to 454 ps behind the routed wire, 7.8 kOhm of segments in
# all. repair_design, which judges the driver, left the net alone, and
# the split of eco_round2.tcl, which reads report_check_types, found an
# empty report in that round. Here, before the first repair_design
# call and on the extracted parasitics, every net of more than
# eco7_loads loads whose slowest load pin is over eco7_slew_ps gets a
# BUFx12 for each group of at most eco9_group far loads, at the group's
# centroid; a load is far when its own slew is over eco9_far_ps. The
# slews are read from the timer with get_property, not from a report.
#
# Free sites. The legalizer moved a load cell of each of two select
# nets of 31 and 26 loads aside for the seventh round's new buffers,
# and both nets were routed again, longer (lane_signoff_21 and 22).
# Every buffer that this round's scripts insert at a given place
# (insert_buffer -location) is therefore moved to the nearest free
# stretch of a row, on the site grid and in the row's orientation, with
# one free site on each side, so that the legalizer has no cell to move
# for it. Cells that repair_design and repair_timing add are placed and
# legalized as before.
set eco9_group 12
set eco9_far_ps 160.0
set eco9_window_um 6.0
set eco9_count 0
set eco9_moved 0
set eco9_wrapped 0

# ---- nearest free stretch of a row ---------------------------------
# Returns {x y orient} in DBU for inst, nearest to (tx, ty), with the
# other placed cells as they stand, or {} when the window has none.
proc eco9_free_site {inst tx ty} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::eco9_window_um * $dbu)}]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  # occupied stretches of the rows in the window
  set busy [dict create]
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$other getBBox]
    if {[$box xMax] < $tx - $reach - $width || [$box xMin] > $tx + $reach + $width
        || [$box yMax] < $ty - $reach - $height || [$box yMin] > $ty + $reach + $height} continue
    dict lappend busy [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }
  set best {}
  set best_cost 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {[$box yMax] - $row_y != $height} continue
    if {abs($row_y + $height / 2 - $ty) > $reach} continue
    set site [[$row getSite] getWidth]
    set spans {}
    dict for {band list} $busy {
      lassign $band lo hi
      if {$hi <= $row_y || $lo >= $row_y + $height} continue
      lappend spans {*}$list
    }
    lappend spans [list [expr {[$box xMin] - $site}] [$box xMin]] [list [$box xMax] [expr {[$box xMax] + $site}]]
    set spans [lsort -integer -index 0 $spans]
    set edge [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
      lassign $span lo hi
      # free from edge to lo; one site kept free on each side
      set first [expr {$edge + $site}]
      set last [expr {$lo - $site - $width}]
      if {$last >= $first} {
        set want [expr {$tx - $width / 2}]
        set x [expr {$want < $first ? $first : ($want > $last ? $last : $want)}]
        set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
        if {$x > $last} {
          set x [expr {$x - $site}]
        }
        if {$x >= $first && $x <= $last} {
          set cost [expr {abs($x + $width / 2 - $tx) + abs($row_y + $height / 2 - $ty)}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $x $row_y [$row getOrient]]
            set best_cost $cost
          }
        }
      }
      if {$hi > $edge} {
        set edge $hi
      }
    }
  }
  return $best
}

rename insert_buffer eco9_insert_buffer
proc insert_buffer {args} {
  set result [eco9_insert_buffer {*}$args]
  set at [lsearch -exact $args -location]
  set named [lsearch -exact $args -buffer_name]
  if {$at < 0 || $named < 0} {
    return $result
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [lindex $args [expr {$named + 1}]]
  set inst [sta::sta_to_db_inst $result]
  if {$inst eq "" || $inst eq "NULL"} {
    utl::error FLW 988 "ECO ninth round: inserted buffer $name not found"
  }
  set name [$inst getName]
  lassign [lindex $args [expr {$at + 1}]] x y
  set tx [expr {round($x * $dbu)}]
  set ty [expr {round($y * $dbu)}]
  set site [eco9_free_site $inst $tx $ty]
  if {$site eq ""} {
    utl::warn FLW 989 [format "ECO ninth round: no free site within %.1f um of (%.1f, %.1f) for %s; left to the legalizer" \
      $::eco9_window_um $x $y $name]
    return $result
  }
  lassign $site new_x new_y orient
  $inst setOrient $orient
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  incr ::eco9_moved
  utl::info FLW 990 [format "ECO ninth round: %s on a free site at (%.3f, %.3f), %.2f um from (%.1f, %.1f)" \
    $name [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] \
    [expr {(abs($new_x - $tx) + abs($new_y - $ty)) / double($dbu)}] $x $y]
  return $result
}

# ---- far loads behind a resistive wire --------------------------------
proc eco9_split_far_loads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] <= $::eco7_loads + 1 || [llength [$net getBTerms]]} continue
    set far {}
    set worst 0.0
    set count 0
    foreach iterm $iterms {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "" || $pin eq "NULL"} continue
      incr count
      set slew 0.0
      foreach edge {slew_max_rise slew_max_fall} {
        set value [get_property $pin $edge]
        if {$value > $slew} { set slew $value }
      }
      if {$slew > $worst} { set worst $slew }
      if {$slew > $::eco9_far_ps} {
        lassign [$iterm getAvgXY] found x y
        lappend far [list $x $y $pin]
      }
    }
    if {$worst <= $::eco7_slew_ps || ![llength $far]} continue
    # groups along the longer side of the far loads' box
    set xs [lmap load $far {lindex $load 0}]
    set ys [lmap load $far {lindex $load 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set far [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $far]
    set groups [expr {([llength $far] + $::eco9_group - 1) / $::eco9_group}]
    set size [expr {([llength $far] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $far]} {incr first $size} {
      set group [lrange $far $first [expr {$first + $size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
      }
      set x [expr {$sum_x / [llength $group] / $dbu}]
      set y [expr {$sum_y / [llength $group] / $dbu}]
      set number [incr ::eco9_count]
      insert_buffer -load_pins [lmap load $group {lindex $load 2}] -buffer_cell BUFx12_ASAP7_75t_L \
        -location [list $x $y] -buffer_name eco9_far_$number -net_name eco9_far_net_$number
      utl::info FLW 991 [format "ECO ninth round: %s (%.1f ps) drives %d of its %d loads through a BUFx12 near (%.1f, %.1f)" \
        [$net getName] $worst [llength $group] $count $x $y]
    }
    incr split
  }
  utl::info FLW 992 "ECO ninth round: $split nets with far loads split; $::eco9_moved new buffers on free sites so far"
}

# The first repair_design call comes before any repair, while every net
# still has its extracted parasitics; the split runs ahead of it.
rename repair_design eco9_repair_design
proc repair_design {args} {
  if {!$::eco9_wrapped} {
    set ::eco9_wrapped 1
    eco9_split_far_loads
  }
  eco9_repair_design {*}$args
}

source [file join [file dirname [info script]] eco_round7.tcl]
