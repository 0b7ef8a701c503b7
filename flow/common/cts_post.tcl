# ------------------------------------------------------------------
# cts_post.tcl    SRAM clock pins, port budgets and repair after CTS
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ---- clock port buffer -------------------------------------------
# The port's own driver (the SDC's BUFx4) would otherwise drive the
# wire to the tree's roots, 44 fF on the lane, so a strong buffer at the
# port takes every load of its net.
if {[info exists ::env(CTS_PORT_BUFFER)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set port [$block findBTerm $::env(CTS_ROOT_PORT)]
  set port_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set master [[ord::get_db] findMaster $::env(CTS_PORT_BUFFER)]
  set x [expr {min(max([$port_box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$port_box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block $master clock_port_buffer]
  set root_net [odb::dbNet_create $block clock_port_net]
  $root_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $root_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts_post: [llength $loads] clock loads behind $::env(CTS_PORT_BUFFER) at the port"
}

# ---- SRAM clock pins onto the register tree -------------------------
# A leaf qualifies when only tree buffers lie between it and the net
# that clocked the SRAM before CTS. Leaves behind a clock gate never
# do, whatever their net is called.
proc ungated_leaf { leaf root_name } {
  set inst $leaf
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [[$inst findITerm A] getNet]
    if { [$net getName] eq $root_name } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![string match "BUF*" [[$inst getMaster] getName]] } {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if { [string match "clkbuf_leaf_*" [$inst getName]] } {
    lappend leaves $inst
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $::env(CTS_SRAM_CLOCK_PIN)]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best ne "" && $distance >= $best_distance } {
      continue
    }
    if { [ungated_leaf $leaf $net_name] } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no ungated leaf buffer of $net_name for $inst_name"
  }
  set leaf_net [[$best findITerm Y] getNet]
  $iterm connect $leaf_net
  puts [format "cts_post: %s on %s, %.1f um away" $inst_name [$best getName] \
    [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}

# ---- tree buffers to their loads -----------------------------------
# The builder puts each inner buffer of the register tree at its
# H-tree point, whatever the spread of its sinks. On the lane the
# ingress input registers crowd the west edge, and four level-5
# buffers sat 34 to 56 um east of their leaves' centroid, so that their
# leaves hung on 50 um of branch wire (50 ps at FF) and the port
# registers below them came out up to 55.4 ps after the mean at FF,
# against 45.5 (lane_signoff_8). Each inner buffer farther than
# CTS_CENTROID_REACH um from the centroid of its loads moves onto it,
# the deepest level first, so that a parent follows its moved children;
# its feed becomes a wire with one load. Detailed placement below
# legalizes the moves.
proc tree_level {name} {
  if {[regexp {^clkbuf_(\d+)_} $name -> level]} {
    return $level
  }
  return -1
}
if {[info exists ::env(CTS_CENTROID_REACH)]} {
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {$::env(CTS_CENTROID_REACH) * $dbu}]
  set inner {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_leaf_* $name] || ![string match clkbuf_*_clk_regs $name]} continue
    if {[tree_level $name] < 0} continue
    lappend inner [list [tree_level $name] $inst]
  }
  set moved 0
  foreach entry [lsort -integer -decreasing -index 0 $inner] {
    set inst [lindex $entry 1]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
    if {$loads == 0} continue
    set box [$inst getBBox]
    set to_x [expr {$sum_x / $loads - [$box getDX] / 2.0}]
    set to_y [expr {$sum_y / $loads - [$box getDY] / 2.0}]
    lassign [$inst getLocation] x0 y0
    set away [expr {hypot($to_x - $x0, $to_y - $y0)}]
    if {$away <= $reach} continue
    $inst setLocation [expr {int($to_x)}] [expr {int($to_y)}]
    puts [format "cts_post: %s moved %.1f um to the centroid of its %d loads" \
      [$inst getName] [expr {$away / $dbu}] $loads]
    incr moved
  }
  puts "cts_post: $moved inner register-tree buffers moved to their loads"
}

# ---- port budgets with the tree ------------------------------------
# Budgets count from the mean arrival at the registers, which is only
# known now. SDC_FILE is unset in this stage.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# ---- gated and free branches ----------------------------------------
# The builder puts the clock gates on a macro tree of their own and
# balances it against the register tree only coarsely. On the lane the
# gated registers came out 19 ps ahead of the free ones here and 32 ps
# ahead once routed, which alone broke the port skew. BUFx12 stages in
# front of the gate tree's root bring the gated mean up to the free
# mean at the slow corner.
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  $inst getFirstInput
}

# Nets from a clock pin up to the port, each with the cell it feeds
proc clock_ancestors {iterm} {
  set chain {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    lappend chain [list $net [$iterm getInst]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set iterm [clock_input [$driver getInst]]
  }
  return $chain
}

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  sta::time_sta_ui [$path arrival]
}

if {[info exists ::env(CTS_BALANCE_GATED)] && $::env(CTS_BALANCE_GATED)} {
  estimate_parasitics -placement
  report_worst_slack -max

  # The gate tree's root is the cell on a gate's clock path just below
  # the first net that a free register's path shares.
  set gate ""
  set register ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$gate eq "" && [string match ICG* $master]} {
      set gate $inst
    } elseif {$register eq "" && [string match SDF* $master]} {
      set gated 0
      foreach entry [clock_ancestors [$inst findITerm CLK]] {
        set driver [[lindex $entry 0] getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gated 1
        }
      }
      if {!$gated} {
        set register $inst
      }
    }
  }
  set free_nets [lmap entry [clock_ancestors [$register findITerm CLK]] {lindex $entry 0}]
  set gate_root ""
  set root_net ""
  foreach entry [clock_ancestors [$gate findITerm CLK]] {
    lassign $entry net inst
    if {$net in $free_nets} {
      set root_net $net
      break
    }
    set gate_root $inst
  }
  if {$gate_root eq "" || $root_net eq ""} {
    utl::error FLW 962 "no clock gate tree found below a shared clock net"
  }
  puts "cts_post: gate tree [$gate_root getName] below [$root_net getName]"

  for {set stage 0} {$stage < 8} {incr stage} {
    set gated {}
    set free {}
    foreach pin [all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
      set arrival [late_arrival $pin]
      if {$arrival eq ""} continue
      set net [$iterm getNet]
      set inst [[$net getFirstOutput] getInst]
      set is_gated 0
      for {set depth 0} {$depth < 64} {incr depth} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set is_gated 1
          break
        }
        set input [[$inst getFirstInput] getNet]
        if {$input eq $root_net || [$input getFirstOutput] eq "NULL"} break
        set inst [[$input getFirstOutput] getInst]
      }
      if {$is_gated} {
        lappend gated $arrival
      } else {
        lappend free $arrival
      }
    }
    set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
    set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    puts [format "cts_post: gated registers %.1f ps (%d), free registers %.1f ps (%d)" \
      $gated_mean [llength $gated] $free_mean [llength $free]]
    if {$gated_mean >= $free_mean - 5.0} break
    set load [$gate_root getFirstInput]
    insert_buffer -load_pins [get_pins [$gate_root getName]/[[$load getMTerm] getName]] \
      -buffer_cell BUFx12_ASAP7_75t_L -buffer_name gate_tree_delay_$stage -net_name gate_tree_delay_net_$stage
    set gate_root [[[$load getNet] getFirstOutput] getInst]
    estimate_parasitics -placement
    report_worst_slack -max
  }
}

# ---- early port registers -------------------------------------------
# With the inner buffers on their loads, the port registers' latest
# came out 31.2 ps after the mean at SS on placement parasitics, and
# one gated parking header register (entry 33) 53.1 ps before it,
# against 45.5. A port register more than CTS_PORT_EARLY ps before the
# mean of the clock's registers at the slow corner gets a BUFx12 stage
# ahead of its leaf buffer, which delays that leaf's other sinks with
# it. Port registers are those that capture a timed path from a data
# input or launch one to a data output, and those that the reset and
# scan ports reach through buffers and inverters alone (the 790 that
# sign-off counts on the lane).
proc walk_registers {net direction registers_var {depth 0}} {
  upvar $registers_var registers
  if {$depth > 8} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$direction eq "in" && ![$iterm isInputSignal]} continue
    if {$direction eq "out" && ![$iterm isOutputSignal]} continue
    if {[$master isSequential]} {
      dict set registers [$inst getName] 1
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      if {$direction eq "in"} {
        set next [[$inst findITerm Y] getNet]
      } else {
        set next [[$inst getFirstInput] getNet]
      }
      if {$next ne "NULL"} {
        walk_registers $next $direction registers [expr {$depth + 1}]
      }
    }
  }
}

proc port_registers {} {
  set block [ord::get_db_block]
  set walked {^(rst_n|test_mode|scan_enable|scan_in|scan_out)}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp $walked [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp $walked [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set registers [dict create]
  foreach path_end [find_timing_paths -from $inputs -to [all_registers -data_pins] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [$path_end pin]]
    dict set registers [[$iterm getInst] getName] 1
  }
  foreach path_end [find_timing_paths -from [all_registers -clock_pins] -to $outputs -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [[$path_end path] pins] {
      if {[regexp {/(Q|QN)$} [get_full_name $pin]]} {
        dict set registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {![regexp {^(rst_n|scan_in|scan_out)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    walk_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}] registers
  }
  return $registers
}

if {[info exists ::env(CTS_PORT_EARLY)]} {
  estimate_parasitics -placement
  report_worst_slack -max
  set port_insts [port_registers]
  puts "cts_post: [dict size $port_insts] port registers"
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set delays 0
  for {set stage 0} {$stage < 3} {incr stage} {
    set arrivals {}
    set ports {}
    foreach pin [all_registers -clock [get_clocks $::env(CTS_ROOT_PORT)] -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
      set arrival [late_arrival $pin]
      if {$arrival eq ""} continue
      lappend arrivals $arrival
      if {[dict exists $port_insts [[$iterm getInst] getName]]} {
        lappend ports [list $iterm $arrival]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set offsets [lmap entry $ports {expr {[lindex $entry 1] - $mean}}]
    puts [format "cts_post: %d port registers from %.1f to %.1f ps about the mean of %.1f ps" \
      [llength $ports] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
    set leaves [dict create]
    foreach entry $ports {
      lassign $entry iterm arrival
      if {$arrival >= $mean - $::env(CTS_PORT_EARLY)} continue
      set leaf [[[$iterm getNet] getFirstOutput] getInst]
      if {![dict exists $leaves [$leaf getName]]} {
        puts [format "cts_post: %s %.1f ps before the mean of %.1f ps, below %s" \
          [[$iterm getInst] getName] [expr {$mean - $arrival}] $mean [$leaf getName]]
      }
      dict set leaves [$leaf getName] $leaf
    }
    if {[dict size $leaves] == 0} break
    dict for {name leaf} $leaves {
      set input [$leaf getFirstInput]
      set feed [$input getNet]
      incr delays
      set buffer [odb::dbInst_create $block $master port_early_delay_$delays]
      set net [odb::dbNet_create $block port_early_delay_net_$delays]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      lassign [$leaf getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    report_worst_slack -max
  }
  puts "cts_post: $delays delay stages ahead of early port registers' leaves"
}

# ---- repair ------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
