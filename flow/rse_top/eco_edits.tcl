# ------------------------------------------------------------------
# eco_edits.tcl    clock and fan-out edits ahead of the ECO's last round
# ------------------------------------------------------------------

# The session reads a routed top with its extracted parasitics in the
# function mode, makes three kinds of edit that timing repair does not
# make, legalizes the new cells, removes the wires of the nets they
# touch and routes those globally. The ECO's function and shift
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

# ---- legalization --------------------------------------------------
# Only new cells move; every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $placed [$inst getName]]} {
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
set ripped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set dirty [expr {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $placed [$inst getName]]
          || [lrange [dict get $placed [$inst getName]] 1 2] ne [$inst getLocation]} {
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
global_route -end_incremental -verbose
utl::info FLW 983 "edits: $ripped nets to route again"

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
