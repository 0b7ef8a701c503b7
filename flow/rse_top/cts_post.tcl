# ------------------------------------------------------------------
# cts_post.tcl    lanes and top SRAMs onto the tree, then common hook
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ---- SRAMs onto the register tree ------------------------------------
# The lanes are macro sinks of clk, so the tree builder splits the net
# into a macro tree and a register tree on clk_regs, whose leaf
# buffers carry that net's name. Each SRAM is therefore looked up
# under the register tree's net before the common hook runs.
set ::sram_clock_pins [lmap entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  if {[$block findNet ${net_name}_regs] ne "NULL"} {
    list $inst_name ${net_name}_regs
  } else {
    set entry
  }
}]

# ---- lane clock pins ---------------------------------------------
# The tree builder balances a lane by the late insertion of its view
# and leaves the lane's registers ahead of the top's. Buffers go in
# front of each lane's clock pin until the midpoint of the view's
# early and late insertion meets the mean arrival at the top's
# registers, at the slow corner, to within about half a BUFx4 stage
# (10 ps).
proc lane_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set chunk [string range $text [string first {pin("clk")} $text] end]
  regexp {min_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $chunk -> early
  regexp {max_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $chunk -> late
  expr {($early + $late) / 2.0}
}

# Late rise arrival, empty for a pin that no clock reaches
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  sta::time_sta_ui [$path arrival]
}

set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
report_worst_slack -max
set insertion [lane_insertion $::env(LANE_LIB_SLOW)]
set registers {}
set lane_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "rse_lane"} {
    lappend lane_pins $pin
  } elseif {![string match fakeram* $cell]} {
    lappend registers $pin
  }
}
if {[llength $lane_pins] == 0} {
  set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == rse_lane"] -filter "name == clk"]
}
set arrivals [lsearch -all -inline -not -exact [lmap pin $registers {late_arrival $pin}] ""]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set dbu [$block getDbUnitsPerMicron]
foreach pin $lane_pins {
  set lane [get_full_name [get_cells -of_objects $pin]]
  set iterm [[$block findInst $lane] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {$x / double($dbu) - 3.0}] [expr {$y / double($dbu)}]]
  set count 0
  while {[late_arrival $pin] + $insertion < $target - 10.0 && $count < 24} {
    insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L -location $location \
      -buffer_name lane_clock_delay_${count}_[string map {u_ ""} $lane] \
      -net_name lane_clock_net_${count}_[string map {u_ ""} $lane]
    estimate_parasitics -placement
    report_worst_slack -max
    incr count
  }
  puts [format "cts_post: %s clock pin %.1f ps, registers %.1f ps, top mean %.1f ps, %d delay buffers" \
    $lane [late_arrival $pin] [expr {[late_arrival $pin] + $insertion}] $target $count]
}

source $::env(COMMON_FLOW_DIR)/cts_post.tcl
