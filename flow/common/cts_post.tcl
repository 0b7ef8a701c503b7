# ------------------------------------------------------------------
# cts_post.tcl    SRAM clock pins, port budgets and repair after CTS
# ------------------------------------------------------------------

set block [ord::get_db_block]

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

# ---- repair ------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
