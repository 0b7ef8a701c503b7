# ------------------------------------------------------------------
# eco_round7.tcl    the lane's seventh ECO round: weak drivers of
#                   long nets buffered at the driver
# ------------------------------------------------------------------

# The seventh round runs as the fourth to sixth (eco_round4.tcl, which
# runs eco_round2.tcl and eco.tcl), with one change to the split of
# nets with slow load pins that eco_round2.tcl makes after each
# repair_design call.
#
# Every pin still over the slew limit after the sixth round (7 pins at
# SS, up to 0.359 ns against 0.32; lane_signoff_20) is on one of three
# nets of the same kind: the QN output of an ingress entry register
# (SDFHx1, the weakest scan register) drives a mux input beside it and
# one load some 35 um away, through 21 to 24 fF of routed wire. The
# register's own output pin is over the limit, so the slew is the
# driver's, not the wire's. The split of eco_round2.tcl puts its BUFx12
# at the centroid of the far half of the loads, which on a two-load net
# is the far load itself: the register still drives the whole wire, and
# rounds 4 to 6 split the same two nets again each time.
#
# Here a net of at most eco7_loads loads whose slowest load pin is over
# eco7_slew_ps at SS gets a BUFx12 beside its driver, which then drives
# every load more than eco7_near_um away; the register keeps only its
# short wire and the loads beside it. The bar is below the limit, 280 ps
# against 320, since a routed wire can differ from the estimate: 17 such
# nets were over 280 ps on the sixth round's extraction, 5 of them over
# 320. Nets of more loads keep the split of eco_round2.tcl.
set eco7_loads 4
set eco7_slew_ps 280.0
set eco7_near_um 5.0
set eco7_step_um 1.0
set eco7_wrapped 0
set eco7_count 0

proc eco7_split_near {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > $::eco7_loads + 1 || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm $iterms {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "" || $pin eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} continue
      foreach edge {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $edge]
        if {$slew > $worst} { set worst $slew }
      }
      lappend loads [list $iterm $pin]
    }
    if {$driver eq "" || $worst <= $::eco7_slew_ps} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign $load iterm pin
      lassign [$iterm getAvgXY] found x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) <= $::eco7_near_um} continue
      lappend far $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {![llength $far]} {
      utl::info FLW 951 [format "ECO seventh round: %s at %.1f ps has no load beyond %.1f um; left to the repairs" \
        [$net getName] $worst $::eco7_near_um]
      continue
    }
    # one step from the driver toward the far loads
    set far_x [expr {$sum_x / [llength $far]}]
    set far_y [expr {$sum_y / [llength $far]}]
    set length [expr {abs($far_x - $driver_x) + abs($far_y - $driver_y)}]
    set step [expr {$::eco7_step_um * $dbu / $length}]
    set x [expr {($driver_x + ($far_x - $driver_x) * $step) / $dbu}]
    set y [expr {($driver_y + ($far_y - $driver_y) * $step) / $dbu}]
    set count [incr ::eco7_count]
    set name [$net getName]
    insert_buffer -load_pins $far -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list $x $y] -buffer_name eco7_drive_$count -net_name eco7_drive_net_$count
    utl::info FLW 952 [format "ECO seventh round: %s (%s, %.1f ps) drives %d of %d loads through a BUFx12 at (%.1f, %.1f), %.1f um short of them" \
      $name [[[$driver getInst] getMaster] getName] $worst [llength $far] [llength $loads] $x $y \
      [expr {$length / double($dbu)}]]
    incr split
  }
  utl::info FLW 953 "ECO seventh round: $split weak drivers of long nets buffered"
}

# ---- wires of large nets beside the repairs ---------------------------
# The fourth round's script also removes the wires of every net of a cell
# within 2 um of a changed net's pins. The first run of this round
# (lane_signoff_21) thereby routed again two ingress mux select nets of
# 31 and 26 loads that its repairs had not touched; their wires grew
# from 104 and 82 um to 181 and 153 um, and 46 of their load pins came
# out at up to 0.586 ns of slew at SS. A net of more than eco7_keep_pins
# pins keeps its wire here unless its own pins changed or one of its
# cells is new, resized or moved. A pin left without an access point
# beside such a wire is answered by route_retry.tcl.
set eco7_keep_pins 8
set eco7_big_kept 0

proc eco7_net_changed {net} {
  set name [$net getName]
  if {![dict exists $::eco4_pins $name] || [dict get $::eco4_pins $name] ne [eco4_net_pins $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set key [$inst getName]
    if {![dict exists $::placed $key]} {
      return 1
    }
    lassign [dict get $::placed $key] old_footprint old_orient x y
    lassign [$inst getLocation] new_x new_y
    if {$old_footprint ne [footprint [$inst getMaster]] || $old_orient ne [$inst getOrient]
        || $x != $new_x || $y != $new_y} {
      return 1
    }
  }
  return 0
}

proc eco7_keep_large_wires {} {
  rename odb::dbWire_destroy odb::eco7_dbWire_destroy
  proc odb::dbWire_destroy {wire} {
    if {$::eco4_ripping} {
      set net [$wire getNet]
      if {[dict exists $::eco4_dirty [$net getName]]
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > $::eco7_keep_pins
          && ![eco7_net_changed $net]} {
        incr ::eco7_big_kept
        incr ::eco4_kept
        return
      }
    }
    odb::eco7_dbWire_destroy $wire
  }
  rename global_route eco7_global_route
  proc global_route {args} {
    if {$::eco4_ripping && "-end_incremental" in $args} {
      utl::info FLW 954 "ECO seventh round: $::eco7_big_kept wires of nets over $::eco7_keep_pins pins kept beside the repairs"
    }
    eco7_global_route {*}$args
  }
}

# eco_round2.tcl defines its split when it is sourced, after this file
# wraps repair_design; the first call of this wrapper, which comes
# before any split, puts the buffer at the driver ahead of that split.
# The wire removal of the fourth round's script is wrapped then too.
rename repair_design eco7_repair_design
proc repair_design {args} {
  if {!$::eco7_wrapped} {
    set ::eco7_wrapped 1
    rename eco_round2_split_slow_nets eco7_split_far
    proc eco_round2_split_slow_nets {} {
      eco7_split_near
      eco7_split_far
    }
    if {![info exists ::env(ECO_KEEP_WIRES)] || $::env(ECO_KEEP_WIRES)} {
      eco7_keep_large_wires
    }
  }
  eco7_repair_design {*}$args
}

source [file join [file dirname [info script]] eco_round4.tcl]
