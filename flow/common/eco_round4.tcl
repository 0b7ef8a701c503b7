# ------------------------------------------------------------------
# eco_round4.tcl    the lane's fourth ECO round: wires kept
# ------------------------------------------------------------------

# The fourth round reads the third round's routed layout and its own
# extraction, as the second and third do (eco_round2.tcl, which runs
# eco.tcl), with two changes:
#
# 1. Every wire that the round does not touch stays as routed. The
#    earlier rounds removed every signal wire and routed all nets
#    again, and each new route brought new misses that its repairs had
#    not seen: on the third round (lane_eco_11), sign-off read 47 pins
#    over the slew limit at SS, all in the ingress, the worst a hold
#    buffer's 17 um net at 0.64 ns against 0.32, and two setup misses of
#    up to 12.8 ps (lane_signoff_17), where the round's own estimate had
#    0 slew violations and +21.0 ps. Here a net loses its wire only when
#    its pins changed or a cell on it is new, resized or moved, and the
#    rest keep the wires that the extraction measured. The detailed
#    route then runs with route_retry.tcl, which answers a pin without
#    an access point (DRT-1231, which had stopped the first round
#    routed so) by removing the wires around that pin and routing again.
#
# 2. Registers far from their leaf buffer move to a nearer leaf of the
#    same tree. The tree builder left two registers 37 um from their
#    leaf buffer, beyond an SRAM clock pin on the same net, and their
#    clock pins saw 70.4 ps of slew at TT against 60 (lane_checks_11);
#    two more leaves had registers 28 to 68 um out, at 55 to 57 ps.
#
# eco.tcl and eco_round2.tcl run as they are; the changes wrap the
# commands that they call. Wrappers defined here are wrapped again by
# eco_round2.tcl, which calls them in turn.

set eco4_started 0
set eco4_ripping 0
set eco4_dirty [dict create]
set eco4_kept 0
set eco4_removed 0

# Slew at SS above which a leaf net's far registers move, and what is
# far: over 25 um from the leaf buffer, with a leaf buffer of the same
# tree at most half as far. 58 ps at SS was at most 53 ps at TT on
# every register of the third round (the ratio ran from 1.07 to 1.11).
set eco4_slew_limit 58.0
set eco4_beside_um 2.0
set eco4_far_um 25.0

proc eco4_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc eco4_net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# ---- registers far from their leaf buffer ----------------------------
proc eco4_clock_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # leaf buffers of each tree, by the name the tree builder gave
  set leaves [dict create]
  set leaf_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> tree]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves $tree [list $net [$iterm getInst]]
        lappend leaf_nets [list $net [$iterm getInst] $tree]
      }
    }
  }
  # slew at each register clock pin, the worst of rise and fall
  set slews [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set worst 0.0
    foreach edge {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $edge]
      if {$slew > $worst} { set worst $slew }
    }
    dict set slews [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $worst
  }
  set moved 0
  foreach entry $leaf_nets {
    lassign $entry net driver tree
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match {SDF*} [[$inst getMaster] getName]]
          && ![string match {DLL*} [[$inst getMaster] getName]]} continue
      set key [$inst getName]/[[$iterm getMTerm] getName]
      if {[dict exists $slews $key] && [dict get $slews $key] > $worst} {
        set worst [dict get $slews $key]
      }
      lappend sinks $iterm
    }
    if {$worst <= $::eco4_slew_limit} continue
    lassign [eco4_center $driver] driver_x driver_y
    foreach iterm $sinks {
      lassign [eco4_center [$iterm getInst]] x y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
      if {$distance <= $::eco4_far_um} continue
      set best ""
      set best_distance 0
      foreach leaf [dict get $leaves $tree] {
        lassign $leaf other buffer
        if {$other eq $net} continue
        lassign [eco4_center $buffer] leaf_x leaf_y
        set d [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]
        if {$best eq "" || $d < $best_distance} {
          set best $other
          set best_distance $d
        }
      }
      if {$best eq "" || $best_distance > $distance / 2.0} {
        utl::info FLW 941 [format "ECO fourth round: %s stays on %s (%.1f um; nearest other leaf %.1f um)" \
          [[$iterm getInst] getName] [$net getName] $distance $best_distance]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      foreach touched [list $net $best] {
        set wire [$touched getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      utl::info FLW 942 [format "ECO fourth round: %s moved from %s (%.1f um, %.1f ps at SS) to %s (%.1f um)" \
        [[$iterm getInst] getName] [$net getName] $distance $worst [$best getName] $best_distance]
      incr moved
    }
  }
  utl::info FLW 943 "ECO fourth round: $moved registers moved to a nearer leaf"
}

# ---- port registers far from the mean arrival -------------------------
# Registers reached from an input port, or reaching an output port,
# through gates alone, by their names in the timer. The clock and the
# scan enable, held at 0 in function mode, are left out.
proc eco4_port_cells {block} {
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[$bterm getName] in {clk scan_enable}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f[$net getId]]} continue
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend forward [$out getNet]
        }
      }
    }
  }
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b[$net getId]]} continue
    dict set seen b[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ne "CLOCK"} {
          lappend backward [$in getNet]
        }
      }
    }
  }
  utl::info FLW 949 "ECO fourth round: [dict size $found] port registers"
  return $found
}

# Sign-off holds every port register's clock arrival within 45.5 ps of
# the mean of all registers. The head of scan chain 3, in ingress entry
# 6, whose gated tree arrives late, read 48.0 ps at SS (lane_signoff_17).
# A port register more than eco4_port_skew_ps from the mean moves to the
# leaf of its own tree, within eco4_far_um, whose registers arrive
# nearest the mean.
set eco4_port_skew_ps 40.0

proc eco4_port_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arrival [dict create]
  set insts [dict create]
  set db_arrival [dict create]
  set sum 0.0
  foreach pin [all_registers -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    if {$value eq "" || $iterm eq "NULL" || $iterm eq ""} continue
    set cell [get_cells -of_objects $pin]
    dict set arrival [get_full_name $cell] $value
    dict set insts [get_full_name $cell] [$iterm getInst]
    set by_db [[$iterm getInst] getName]
    dict set db_arrival $by_db $value
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [dict size $arrival]}]

  # registers that a port reaches, or that reach a port
  set ports [eco4_port_cells $block]

  # mean arrival of each leaf
  set leaves [dict create]
  set leaf_mean [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> tree]} continue
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves $tree [list $net [$iterm getInst]]
      } elseif {[dict exists $db_arrival [[$iterm getInst] getName]]} {
        set total [expr {$total + [dict get $db_arrival [[$iterm getInst] getName]]}]
        incr count
      }
    }
    if {$count} {
      dict set leaf_mean [$net getName] [expr {$total / $count}]
    }
  }

  set moved 0
  dict for {name value} $arrival {
    if {abs($value - $mean) <= $::eco4_port_skew_ps} continue
    set inst [dict get $insts $name]
    if {![dict exists $ports [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> tree]} continue
    lassign [eco4_center $inst] x y
    set best ""
    set best_offset [expr {abs($value - $mean)}]
    foreach leaf [dict get $leaves $tree] {
      lassign $leaf other buffer
      if {$other eq $net || ![dict exists $leaf_mean [$other getName]]} continue
      lassign [eco4_center $buffer] leaf_x leaf_y
      if {(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu > $::eco4_far_um} continue
      set offset [expr {abs([dict get $leaf_mean [$other getName]] - $mean)}]
      if {$offset < $best_offset} {
        set best $other
        set best_offset $offset
      }
    }
    if {$best eq ""} {
      utl::info FLW 946 [format "ECO fourth round: port register %s stays, %.1f ps from the mean" \
        $name [expr {$value - $mean}]]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    foreach touched [list $net $best] {
      set wire [$touched getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    utl::info FLW 947 [format "ECO fourth round: port register %s moved from %s (%.1f ps from the mean of %.1f) to %s (%.1f)" \
      $name [$net getName] [expr {$value - $mean}] $mean [$best getName] \
      [expr {[dict get $leaf_mean [$best getName]] - $mean}]]
    incr moved
  }
  utl::info FLW 948 "ECO fourth round: $moved port registers moved"
}

# The first repair_design call comes after the incremental global
# route has started (eco_round2.tcl starts it with the estimator).
# The nets' pins are noted first, then the registers move.
rename repair_design eco4_repair_design
proc repair_design {args} {
  if {!$::eco4_started} {
    set ::eco4_started 1
    set ::eco4_pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial]} {
        dict set ::eco4_pins [$net getName] [eco4_net_pins $net]
      }
    }
    eco4_clock_sinks
    eco4_port_registers
  }
  eco4_repair_design {*}$args
}

# ---- the wires that go ------------------------------------------------
# eco.tcl checks the legalized placement with -verbose just before it
# removes wires. The nets to route again are fixed then: every net of a
# cell that is new, resized or moved, and every net whose pins changed.
# With ECO_KEEP_WIRES=0 the round removes every signal wire and routes
# all nets again, as the earlier rounds do.
if {![info exists ::env(ECO_KEEP_WIRES)] || $::env(ECO_KEEP_WIRES)} {
  rename check_placement eco4_check_placement
  proc check_placement {args} {
    eco4_check_placement {*}$args
    if {"-verbose" ni $args || $::eco4_ripping} return
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $::placed $name]} {
        lassign [dict get $::placed $name] old_footprint old_orient x y
        lassign [$inst getLocation] new_x new_y
        if {$old_footprint eq [footprint [$inst getMaster]] && $old_orient eq [$inst getOrient]
            && $x == $new_x && $y == $new_y} {
          continue
        }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set ::eco4_dirty [$net getName] 1
        }
      }
    }
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set name [$net getName]
      if {![dict exists $::eco4_pins $name] || [dict get $::eco4_pins $name] ne [eco4_net_pins $net]} {
        dict set ::eco4_dirty $name 1
      }
    }
    set changed [dict size $::eco4_dirty]

    # Kept wires around a rerouted pin had left it without an access
    # point (DRT-1231 on scan-enable pins of two buffered nets), so the
    # signal wires of every cell within eco4_beside_um of a pin of a
    # changed net go too. Their guides stay.
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::eco4_beside_um * $dbu)}]
    set bin [expr {5 * $dbu}]
    set boxes [dict create]
    dict for {name flag} $::eco4_dirty {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 300} continue
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
          for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            dict lappend boxes $bx,$by [list $x0 $y0 $x1 $y1]
          }
        }
      }
    }
    foreach inst [$block getInsts] {
      set b [$inst getBBox]
      set key [expr {[$b xMin] / $bin}],[expr {[$b yMin] / $bin}]
      if {![dict exists $boxes $key]} continue
      foreach area [dict get $boxes $key] {
        lassign $area x0 y0 x1 y1
        if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] >= $y0 && [$b yMin] <= $y1} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
              dict set ::eco4_dirty [$net getName] 1
            }
          }
          break
        }
      }
    }
    set ::eco4_ripping 1
    utl::info FLW 944 [format "ECO fourth round: %d nets changed, %d with the wires beside them to route again, every other wire kept" \
      $changed [dict size $::eco4_dirty]]
  }

  # eco.tcl then offers every signal wire; only those of the nets above go.
  rename odb::dbWire_destroy odb::eco4_dbWire_destroy
  proc odb::dbWire_destroy {wire} {
    if {$::eco4_ripping && ![dict exists $::eco4_dirty [[$wire getNet] getName]]} {
      incr ::eco4_kept
      return
    }
    if {$::eco4_ripping} {
      incr ::eco4_removed
    }
    odb::eco4_dbWire_destroy $wire
  }

  # After the incremental global route, eco.tcl routes all nets globally
  # again for the wires it removed; with the wires kept that is not done.
  rename global_route eco4_global_route
  proc global_route {args} {
    if {$::eco4_ripping && "-start_incremental" ni $args && "-end_incremental" ni $args} {
      utl::info FLW 945 "ECO fourth round: $::eco4_removed wires removed, $::eco4_kept kept;\
        no full global route"
      return
    }
    eco4_global_route {*}$args
  }
}

source [file join [file dirname [info script]] eco_round2.tcl]
