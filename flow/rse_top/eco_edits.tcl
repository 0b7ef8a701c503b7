# ------------------------------------------------------------------
# eco_edits.tcl    clock, fan-out and wire edits ahead of the last rounds
# ------------------------------------------------------------------

# The session reads a routed top with its extracted parasitics in the
# function mode, makes five kinds of edit that timing repair does not
# make, legalizes the new and moved cells, removes every signal wire and
# routes all nets globally again. The ECO's function and shift
# sessions (eco.tcl) follow on its database.
#
#   1. Clock regions balanced on extracted wires. The tree step put
#      BUFx12 stages ahead of each region's root until the regions'
#      means agreed at SS on the flow's clock wire estimate. Extracted,
#      the north channel's registers came out 28.5 ps before the mean
#      of all clk registers at SS, and its pass-through registers up to
#      52.2 ps before it, over the port skew limit of 45.5 ps
#      (top_signoff_7). The same stages are added here on extracted
#      arrivals.
#   2. Clock sinks far from their leaf. One south-channel leaf held ten
#      registers along 151 um of one row; the last, 105 um from the
#      buffer, saw 68.7 ps of clock slew at TT (at most 60). A sink
#      farther than sink_reach um from its leaf buffer moves to the
#      nearest leaf buffer of the same region.
#   3. Critical loads behind a wide buffer. The worst setup path of
#      top_signoff_7 (-19.4 ps) ran from a lane's tracker request
#      through a BUFx24 that drives 46 loads, and one of those loads, a
#      BUFx24 23 um away on the path, took 101 ps with its wire. A
#      buffer on a failing path whose input hangs on such a net moves
#      to the wide buffer's own input net, which carries the same
#      signal, if its endpoint's slack improves.
#   4. Delay cells beside the lane inputs that they drive.
#   5. Lane outputs to far ports, rebuffered along the margins.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# ---- names ---------------------------------------------------------
# As in eco.tcl: the SPEF names the tree builder's cells in plain form.
set escaped_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regsub -all {\\/} $name / plain]} {
    $inst rename $plain
    lappend escaped_insts $name
  }
}
set escaped_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regsub -all {\\/} $name / plain]} {
    $net rename $plain
    lappend escaped_nets $name
  }
}

if {![grt::have_routes]} {
  utl::error FLW 970 "edits: [file tail $::env(ECO_DB)] holds no route guides"
}

# ---- timing ----------------------------------------------------------
# New nets are estimated from placement; every other net keeps its
# extracted parasitics. The port budgets count from the mean register
# arrival, so the SPEF is read before the SDC and once more after it.
proc read_parasitics {spef} {
  sta::set_path_divider |
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  sta::set_path_divider /
}
est::set_parasitics_src placement
read_parasitics $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_parasitics $::env(ECO_SPEF)

# As in eco.tcl: with both corners in one session the generated clk_axi
# takes the other corner's insertion delay, so its paths are left to
# sign-off.
set_false_path -from [get_clocks clk_axi]
set_false_path -to [get_clocks clk_axi]

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  sta::time_sta_ui [$path arrival]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc report_edits {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  utl::info FLW 971 [format "edits %-18s setup WNS %7.1f ps at SS, hold WNS %7.1f ps at FF, %d slew violations" \
    $stage [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::max_slew_violation_count]]
}

# ---- state before the edits ----------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
remove_fillers
check_placement
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connected [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connected [$net getName] [net_pins $net]
  }
}
report_edits "before the edits"

# The global router's incremental mode starts ahead of the edits, or it
# misses the nets that they make (as in eco.tcl's second round).
global_route -start_incremental

# ==================================================================
# 1. clock regions
# ==================================================================

# A register belongs to the region whose root (clk_REGION_root, made
# by cts_pre.tcl) it hangs below. The registers behind the AXI clock
# gate are clk_axi's, whose own mean sign-off takes apart.
set roots [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clk_(\w+)_root$} [$inst getName] -> region]} {
    dict set roots [$inst getName] $region
  }
}
if {[dict size $roots] < 2} {
  utl::error FLW 972 "edits: [dict size $roots] clock region roots found"
}

# leaf buffer and region of a register clock pin
proc clock_leaf {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}
proc clock_region {iterm} {
  global roots
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $roots [$inst getName]]} {
      return [dict get $roots [$inst getName]]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return gated
    }
    set iterm [$inst getFirstInput]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set members [dict create]
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set region [clock_region $iterm]
  if {$region eq ""} {
    utl::error FLW 973 "edits: [get_full_name $pin] is below no region root"
  }
  if {$region eq "gated"} continue
  dict lappend members $region $pin
  lappend sinks $iterm
}

proc region_means {} {
  global members
  # A worst slack query brings the arrivals up to date after an edit.
  sta::worst_slack_scene [sta::find_scene slow] max
  set means [dict create]
  dict for {region pins} $members {
    set arrivals {}
    foreach pin $pins {
      set arrival [late_arrival $pin]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      utl::error FLW 974 "edits: no clock arrival in region $region"
    }
    dict set means $region [mean $arrivals]
  }
  return $means
}

# A BUFx12 stage with its short wire took 21.0 to 23.7 ps at SS in the
# register chain (top_signoff_7). A region gets stages while it lies
# more than one stage before the latest region, so that none passes it.
set stage 20.0
set added_stages 0
for {set round 0} {$round < 4} {incr round} {
  set means [region_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  utl::info FLW 975 "edits: region means at SS [dict map {region value} $means {format %.1f $value}]"
  set inserted 0
  dict for {region value} $means {
    if {$value >= $latest - $stage} continue
    set root [$block findInst clk_${region}_root]
    set head [$root findITerm A]
    set feed [$head getNet]
    lassign [$head getAvgXY] found x y
    set name region_clock_delay_${region}_eco$round
    insert_buffer -load_pins [get_pins [$root getName]/A] -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    set new_net [$head getNet]
    $new_net setSigType CLOCK
    if {[$feed getNonDefaultRule] ne "NULL"} {
      $new_net setNonDefaultRule [$feed getNonDefaultRule]
    }
    utl::info FLW 976 [format "edits: region %s %.1f ps before the latest at SS, %s added" \
      $region [expr {$latest - $value}] $name]
    incr inserted
    incr added_stages
  }
  if {$inserted == 0} break
}

report_edits "after region stages"

# The manual edits below change nets whose extracted parasitics no
# longer fit them, and a single net's estimate cannot be asked for
# here (est::estimate_parasitic_net crashed), so the timer is asked
# nothing after them: the function session that follows times every
# net they touch from its global route.

# ==================================================================
# 3. critical loads behind wide buffers: the candidates
# ==================================================================

# A buffer on a failing setup path whose input hangs on a net of more
# than wide_fanout loads, driven by another buffer more than wide_reach
# um away, moves to that buffer's input net. The move takes one stage
# and the wide net's wire out of the path; logically nothing changes.
set wide_fanout 16
set wide_reach  10.0
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}
proc distance {iterm inst} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu)}
}

set bypasses [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set slack [sta::time_sta_ui [$path_end slack]]
  set end [get_full_name [$path_end pin]]
  foreach pin [[$path_end path] pins] {
    set load [sta::sta_to_db_pin $pin]
    if {$load eq "NULL" || $load eq "" || ![$load isInputSignal]} continue
    set load_inst [$load getInst]
    if {[dict exists $bypasses [$load_inst getName]] || ![is_buffer $load_inst]} continue
    set net [$load getNet]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $wide_fanout} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set wide [$driver getInst]
    if {![is_buffer $wide] || [distance $load $wide] <= $wide_reach} continue
    dict set bypasses [$load_inst getName] [list $load $wide $end $slack]
  }
}

# ==================================================================
# 2. far clock sinks
# ==================================================================

set sink_reach 60.0
set leaves [dict create]
foreach iterm $sinks {
  set leaf [clock_leaf $iterm]
  if {$leaf ne ""} {
    dict set leaves [$leaf getName] [list $leaf [clock_region $iterm]]
  }
}

set moved_sinks 0
foreach iterm $sinks {
  set leaf [clock_leaf $iterm]
  if {$leaf eq "" || [distance $iterm $leaf] <= $sink_reach} continue
  set region [clock_region $iterm]
  set best ""
  set best_distance 1e9
  dict for {name entry} $leaves {
    lassign $entry other other_region
    if {$other_region ne $region || $other eq $leaf} continue
    set d [distance $iterm $other]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  set from [distance $iterm $leaf]
  if {$best eq "" || $best_distance >= $from} {
    utl::warn FLW 977 [format "edits: %s lies %.1f um from its leaf with no nearer leaf in region %s" \
      [[$iterm getInst] getName] $from $region]
    continue
  }
  set target [[$best findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $target
  utl::info FLW 978 [format "edits: %s moved from %s (%.1f um) to %s (%.1f um)" \
    [[$iterm getInst] getName] [$leaf getName] $from [$best getName] $best_distance]
  incr moved_sinks
}

# ==================================================================
# 3. critical loads behind wide buffers: the moves
# ==================================================================

set bypassed 0
dict for {name entry} $bypasses {
  lassign $entry load wide end slack
  set net  [$load getNet]
  set feed [[$wide getFirstInput] getNet]
  if {$feed eq "NULL"} continue
  utl::info FLW 980 [format "edits: %s moved ahead of %s (%d loads, %.1f um) on the path to %s (%.1f ps)" \
    $name [$wide getName] [llength [$net getITerms]] [distance $load $wide] $end $slack]
  $load disconnect
  $load connect $feed
  incr bypassed
}
utl::info FLW 981 "edits: $added_stages region stages, $moved_sinks clock sinks moved,\
  $bypassed loads moved ahead of wide buffers"

# ==================================================================
# 4. delay cells at lane inputs
# ==================================================================

# Hold repair puts a delay cell half way between a net's driver and its
# load, so on a lane input the weak cell drives the rest of the wire.
# On the second round (top_slack_11) an HB2xp67 drove 11.9 fF into
# u_lane1/ring_in_data[138] in 130.6 ps with a 224 ps edge, and the
# lane's setup check, a table over that edge, read 65 ps. A delay cell
# that alone drives a lane input from farther than pin_reach um moves
# beside the pin, so that its driver takes the wire. It stands
# pin_clearance um clear of the lane's edge, since cells within 2 um of
# the lanes' M4 pins had stalled the detailed route at M4 to M6 shorts
# (top_eco_2), and the legalizer may move it by a site or two.
set pin_reach 8.0
set pin_clearance [expr {3 * $dbu}]
set moved [dict create]
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "rse_lane"} continue
  set box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {![string match HB* [$master getName]] || [distance $iterm $cell] <= $pin_reach} continue
    lassign [$iterm getAvgXY] found x y
    set width  [$master getWidth]
    set height [$master getHeight]
    set gaps [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $width - $pin_clearance}] [expr {$y - $height / 2}]] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $pin_clearance}] [expr {$y - $height / 2}]] \
      [list [expr {$y - [$box yMin]}] [expr {$x - $width / 2}] [expr {[$box yMin] - $height - $pin_clearance}]] \
      [list [expr {[$box yMax] - $y}] [expr {$x - $width / 2}] [expr {[$box yMax] + $pin_clearance}]]]
    lassign [lindex [lsort -integer -index 0 $gaps] 0] - new_x new_y
    $cell setLocation [expr {round($new_x)}] [expr {round($new_y)}]
    dict set moved [$cell getName] 1
  }
}
utl::info FLW 984 "edits: [dict size $moved] delay cells moved beside the lane inputs they drive"

# ==================================================================
# 5. lane outputs to far ports
# ==================================================================

# A lane's scan outputs leave its east end and reach ports on the south
# edge, over the lanes below, where no cell can stand. Repair left lane
# 0's scan_out[16] (the lane's own arc 834.0 ps into 18.0 fF) on a
# chain of three BUFx12f through the channels, the last driving 37.9
# fF over lane 3 to the port in 105.2 ps plus 44.0 ps of wire, and
# setup missed by 82.0 ps at SS (top_slack_11). Such a chain, from a
# lane pin to a port farther than port_reach um, is laid again with a
# repeater beside the pin and repeaters every port_step um down the
# east margin and along the south margin, where cells can stand.
set port_reach 120.0
set port_step  40.0
set port_cell  BUFx12f_ASAP7_75t_L
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rse_lane"} {
    lappend lane_boxes [$inst getBBox]
  }
}
set lanes_east  [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]]
set lanes_south [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMin}]]
set core [$block getCoreArea]
set margin_x [expr {($lanes_east + [$core xMax]) / 2}]
set margin_y [expr {($lanes_south + [$core yMin]) / 2}]

# Buffers from a port back to a lane pin, or empty where the chain
# branches or starts anywhere else
proc port_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {1} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "rse_lane"} {
      return [list $driver $chain]
    }
    if {![is_buffer $inst] || [llength $chain] > 16} {
      return {}
    }
    lappend chain $inst
    set net [[$inst getFirstInput] getNet]
  }
}

set rebuilt 0
set repeaters 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set found [port_chain $bterm]
  if {![llength $found]} continue
  lassign $found lane_pin chain
  lassign [$bterm getFirstPinLocation] - port_x port_y
  lassign [$lane_pin getAvgXY] - pin_x pin_y
  set length [expr {abs($port_x - $pin_x) + abs($port_y - $pin_y)}]
  if {$length <= $port_reach * $dbu} continue
  if {$pin_x < $lanes_east - $dbu || $port_y > [$core yMin]} {
    utl::warn FLW 985 "edits: [$bterm getName] runs [expr {$length / $dbu}] um from a lane pin off the east end or to a port off the south edge, left as it is"
    continue
  }
  # path: beside the pin, down the east margin, along the south margin
  set corners [list [list $pin_x $pin_y] [list $margin_x $pin_y] [list $margin_x $margin_y] \
    [list $port_x $margin_y]]
  set legs {}
  set total 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $total $leg]
    set total [expr {$total + $leg}]
  }
  set first [lindex $legs 0 3]
  set rest [expr {$total - $first}]
  set count [expr {max([llength $chain] - 1, int(ceil($rest / ($port_step * $dbu))) - 1)}]
  set stops [list $first]
  for {set i 1} {$i <= $count} {incr i} {
    lappend stops [expr {$first + $i * $rest / ($count + 1)}]
  }
  set points {}
  foreach stop $stops {
    foreach leg $legs {
      lassign $leg from to start size
      if {$stop <= $start + $size} break
    }
    set share [expr {$size > 0 ? ($stop - $start) / $size : 0.0}]
    lappend points [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                         [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
  }

  # The chain's own buffers, resized, take the points nearest the pin
  # (removing them upsets the global router's incremental mode), and
  # new ones the rest, from the port back.
  set kept [lreverse $chain]
  foreach inst $kept point [lrange $points 0 [expr {[llength $kept] - 1}]] {
    lassign $point x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    dict set moved [$inst getName] 1
    if {[[$inst getMaster] getName] ne $port_cell} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$port_cell] 0]
    }
  }
  set load [get_ports [$bterm getName]]
  foreach point [lreverse [lrange $points [llength $kept] end]] {
    lassign $point x y
    set name edit_port_$repeaters
    set buffer [insert_buffer -buffer_cell $port_cell -load_pins $load \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net]
    set load [get_pins -of_objects $buffer -filter "direction == input"]
    incr repeaters
  }
  utl::info FLW 986 [format "edits: %s rebuffered from %s over %.1f um, %d buffers moved, %d added" \
    [$bterm getName] [[$lane_pin getInst] getName]/[[$lane_pin getMTerm] getName] \
    [expr {$total / $dbu}] [llength $kept] [expr {[llength $points] - [llength $kept]}]]
  incr rebuilt
}
utl::info FLW 987 "edits: $rebuilt lane output port nets rebuffered, $repeaters repeaters added"

# ---- legalization --------------------------------------------------
# Only new and moved cells move; every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $placed [$inst getName]] && ![dict exists $moved [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- wires to route again ------------------------------------------
proc is_moved {inst} {
  global placed
  set name [$inst getName]
  expr {![dict exists $placed $name] || [lrange [dict get $placed $name] 1 2] ne [$inst getLocation]}
}
set ripped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set dirty [expr {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_moved $inst]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr ripped
    utl::info FLW 982 "edits: net $name to route again ([$net getSigType])"
  }
}

# Routed along their old neighbours' wires, the edits' nets stopped the
# detailed route twice with DRT-1231, a pin with no access point (D of
# u_tracker.entry_chunk[28][1], in the third pass), also when every
# signal net of a cell beside a new or moved one was routed again. As in
# the first ECO round's check session (eco.tcl), every signal wire is
# therefore removed, the clock wires stay, and all nets are routed
# globally again before the detailed route.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
global_route -end_incremental -verbose
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
utl::info FLW 983 "edits: $ripped nets lost their wires, and every signal net is routed again"

# names as the tree builder gave them
foreach name $escaped_insts {
  set inst [$block findInst [string map {\\/ /} $name]]
  if {$inst ne "NULL"} {
    $inst rename $name
  }
}
foreach name $escaped_nets {
  set net [$block findNet [string map {\\/ /} $name]]
  if {$net ne "NULL"} {
    $net rename $name
  }
}
global_connect
orfs_write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
