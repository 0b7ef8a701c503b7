# ------------------------------------------------------------------
# eco_round2.tcl    the lane's second ECO round, on a routed round
# ------------------------------------------------------------------

# The second round reads the first round's routed layout, whose route
# guides came back from its detailed route. Estimating repaired nets
# from those guides stopped repair_design with RSZ-0074 (a guide tree
# that reached 17 of a net's 18 pins), as it had stopped the top's
# second round. Its repairs are therefore estimated from placement,
# as the top's second round does (ECO_ESTIMATE in flow/rse_top/eco.tcl);
# every untouched net keeps its extracted parasitics.
#
# With placement estimates the repairs route no new net globally, so
# the incremental global route must start ahead of them, or it misses
# the nets they make (48 nets of the lane's second round came out
# without a guide, and the detailed route stopped; the top's second
# round starts it early for the same reason).
#
# eco.tcl makes both choices for the first round, which hashes that
# file, so they are made here: the estimator's source switch is given
# placement whatever eco.tcl asks for and starts the incremental route
# at once, and eco.tcl's own start of it, after the repairs, is then
# passed over. eco.tcl runs as it is.
set eco_round2_incremental 0
rename global_route eco_round2_global_route
proc global_route {args} {
  if {$args eq "-start_incremental" && $::eco_round2_incremental} {
    utl::info FLW 935 "ECO second round: incremental global route already started ahead of the repairs"
    return
  }
  eco_round2_global_route {*}$args
}
rename est::set_parasitics_src eco_round2_set_parasitics_src
proc est::set_parasitics_src {source} {
  utl::info FLW 934 "ECO second round: repairs estimated from placement, not $source"
  eco_round2_set_parasitics_src placement
  eco_round2_global_route -start_incremental
  set ::eco_round2_incremental 1
  eco_round2_clock_sinks
}

# ---- registers on inner tree nets ----------------------------------
# The tree builder left one register of ingress entry 10 on the
# level-1 net of the entry's gated tree, beside 14 leaf buffers spread
# over 50 um, and its clock pin saw 60.55 ps of slew at TT against 60
# (lane_timing_11). A register whose clock net also drives two or more
# of the tree's buffers moves to the output net of the nearest of them,
# a leaf below the same gate. Its register keeps its place; both clock
# nets lose their wires and are routed again, and the incremental
# global route, already started, gives them new guides. The two nets'
# extracted parasitics no longer fit their pins, so this session times
# them without wire; sign-off times them extracted.
proc eco_round2_clock_sinks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend buffers $inst
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $buffers] < 2 || ![llength $sinks]} continue
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance 0
      foreach buffer $buffers {
        set box [$buffer getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $buffer
          set best_distance $distance
        }
      }
      set target [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $target
      foreach touched [list $net $target] {
        set wire [$touched getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      utl::info FLW 936 [format "ECO second round: %s moved from %s to %s, %.1f um away" \
        [[$iterm getInst] getName] [$net getName] [$target getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      incr moved
    }
  }
  utl::info FLW 937 "ECO second round: $moved registers moved off inner tree nets"
}
# ---- slow load pins that repair_design leaves -------------------------
# The second round's repair_design made a BUFx24 repeater net of 40
# loads from placement; routed, its far loads saw 0.35 ns of slew at FF
# against 0.32 (lane_timing_12), and the third round's repair_design
# then passed over those 20 load pins (it counted 5 violations where
# the timer counted 20). After each repair_design call, every net with
# a load pin over its slew limit therefore gets a BUFx12 repeater at the
# centroid of its farther half of loads, which it then drives.
set eco_round2_splits 0
rename repair_design eco_round2_repair_design
proc repair_design {args} {
  eco_round2_repair_design {*}$args
  eco_round2_split_slow_nets
}
proc eco_round2_split_slow_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [file join $::env(ECO_RESULTS) eco_slew_violators.rpt]
  report_check_types -max_slew -violators > $report
  set nets [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  close $file
  set split 0
  dict for {name net} $nets {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    if {[llength $loads] < 2} continue
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $far {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set x [expr {$sum_x / [llength $far] / $dbu}]
    set y [expr {$sum_y / [llength $far] / $dbu}]
    incr split
    set count [incr ::eco_round2_splits]
    insert_buffer -load_pins [lmap load $far {lindex $load 3}] -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list $x $y] -buffer_name eco_slew_split_$count -net_name eco_slew_split_net_$count
    utl::info FLW 938 [format "ECO second round: %s split, %d of %d loads behind a BUFx12 at (%.1f, %.1f)" \
      $name [llength $far] [llength $loads] $x $y]
  }
  utl::info FLW 939 "ECO second round: $split nets with slow load pins split"
}

source [file join [file dirname [info script]] eco.tcl]
