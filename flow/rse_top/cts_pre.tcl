# ------------------------------------------------------------------
# cts_pre.tcl    AXI clock and lane pins out of the tree build
# ------------------------------------------------------------------

# The tree builder times its sinks against clk alone. The AXI
# registers behind the generated clock clk_axi then read as arrival 0,
# and the latency balance delays the branch of the AXI gate and the
# lanes by about 600 ps to meet them. clk_axi is deleted for the build
# and created again when cts_post.tcl sources the SDC.
delete_generated_clock [get_clocks clk_axi]

# ---- lane clock pins ---------------------------------------------
# Left on the tree, the lanes became macro sinks, and the builder
# delayed the whole register tree by eleven buffers (290 ps) to meet
# their late insertion, after which the lanes needed delay buffers of
# their own. The lane pins therefore leave the net here, and
# cts_post.tcl drives them from a spine of their own.
set ::lane_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rse_lane"} continue
  set iterm [$inst findITerm clk]
  lappend ::lane_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts_pre: [llength $::lane_clock_pins] lane clock pins taken off the tree"

source $::env(COMMON_FLOW_DIR)/cts_pre.tcl

# ---- register regions ----------------------------------------------
# The top's registers lie in three places: the west column and the two
# channels that run east between the lanes. Built as one net, the tree's
# sixteen last branch points were spread over the whole block and each
# took an equal share of leaf clusters, so that points over the lanes
# drove leaves up to 210 um away and the registers spread over 226 ps
# at sign-off (runs/closure.rst, section 10). Each region therefore
# gets a root buffer of its own, the builder makes a tree for each
# region's net only (-clk_nets, with the AXI gate's output net), and
# cts_post.tcl brings the regions' means together with delay stages
# at their roots. The builder's own latency balance, which put eleven
# delay buffers ahead of the AXI gate and left the AXI registers 130 ps
# late, is turned off (-delay_buffer_derate 0).
proc top_clock_region {x y west_x mid_y} {
  if {$x < $west_x} {
    return west
  }
  if {$y < $mid_y} {
    return south
  }
  return north
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_x ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rse_lane"} {
    set x [[$inst getBBox] xMin]
    if {$lane_x eq "" || $x < $lane_x} {
      set lane_x $x
    }
  }
}
set mid_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

# The channels' first 30 um join the west column's tree. Taken into the
# channels' trees, their registers hung on leaves 60 to 90 um from the
# last branch point and came out 25 to 46 ps after the channel's mean.
set west_x [expr {$lane_x + round(30.0 * $dbu)}]
set clock_net [[$block findBTerm clk] getNet]
set groups [dict create]
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend groups [top_clock_region $x $y $west_x $mid_y] [list $iterm $x $y]
}
if {[llength $gates] != 1 || [dict size $groups] != 3} {
  utl::error FLW 963 "cts_pre: expected one clock gate and three register regions,\
    found [llength $gates] and [dict keys $groups]"
}
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::clock_region_roots {}
set tree_nets {}
dict for {region sinks} $groups {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set root [odb::dbInst_create $block $master clk_${region}_root]
  set net [odb::dbNet_create $block clk_$region]
  $net setSigType CLOCK
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $net
  $root setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
  $root setPlacementStatus PLACED
  lappend ::clock_region_roots $region [$root getName]
  lappend tree_nets [$net getName]
  puts [format "cts_pre: %s region, %d registers, root at (%.1f, %.1f)" $region [llength $sinks] \
    [expr {$sum_x / [llength $sinks] / double($dbu)}] [expr {$sum_y / [llength $sinks] / double($dbu)}]]
}
set ::clock_gate_inst [[lindex $gates 0] getName]
lappend tree_nets [[[[lindex $gates 0] findITerm GCLK] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -delay_buffer_derate 0 -clk_nets {$tree_nets}"
