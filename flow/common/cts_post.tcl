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

# ---- repair ------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
