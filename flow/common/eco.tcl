# ------------------------------------------------------------------
# eco.tcl    last repairs on the routed lane, clock wires kept
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Registers, latches and clock gates keep their masters and sites, so
# that no clock net loses its wire. Rerouted clock leaves had moved the
# mean register arrival, and every port budget with it.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {SDF* *DFF* DHL* DLL* ICG*}

# No repair may use HB1. repair_design had cut an HB4 to HB1 on a
# 50 um wire whose routed capacitance came out 30% over its global
# route, and the path missed setup by 8 ps where 10 ps had been left.
set_dont_use HB1xp67*

proc read_parasitics {} {
  sta::set_path_divider |
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  sta::set_path_divider /
}

proc report_eco {stage} {
  set setup [sta::format_time [sta::worst_slack_cmd max] 1]
  set hold  [sta::format_time [sta::worst_slack_cmd min] 1]
  utl::info FLW 931 "ECO $stage: setup $setup ps, hold $hold ps,\
    [sta::max_slew_violation_count] slew violations"
}

# ---- parasitics and constraints ------------------------------------
# The SPEF from extract.tcl names the tree builder's cells in the plain
# form that sign-off uses. They get their escaped names back before the
# database is written.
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
read_parasitics

# 6_final.sdc keeps the port budgets of the clock tree stage. Sign-off
# measures the mean register arrival on the extracted layout, so the
# lane is timed with the function-mode SDC (ECO_SDC), in which shift
# paths keep their hold checks. The flow's SDC would bring its fanout
# limit, which buffered 307 nets in one trial. Loads set after a SPEF
# are timed wrongly until it is read once more.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Untouched nets keep their extracted parasitics, and each net that a
# repair changes is estimated from its incremental global route. The
# guides must be read back first, or repair_design's buffering crashes
# in getPinGridPositions.
if {![grt::have_routes]} {
  utl::error FLW 933 "6_final.odb holds no route guides"
}
est::set_parasitics_src global_routing
report_eco "before the repairs"

# Rerouted nets over 8 fF came out of extraction with 7% more
# capacitance than their global routes had (median), and long ones up
# to 30% more. Their estimates therefore take the platform's layer
# capacitance times 1.2.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (M[2-6]) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
    set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {1.2 * $farads}]
  }
}
close $rc_file

# ---- state before the edits ----------------------------------------
# A change of threshold voltage keeps every pin shape, so it needs no
# new wire.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}
}

# check_placement, run while the placement is still legal, sets up the
# legalizer's grid, without which insert_buffer crashes in legalCellPos.
remove_fillers
check_placement

# cells and nets

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] \
    [list [footprint [$inst getMaster]] [$inst getOrient] {*}[$inst getLocation]]
}

# ---- repairs -----------------------------------------------------
# The margins cover nets routed anew, which came out slower than their
# global routes. At 10% of slew, scan-enable buffers reached 0.41 ns
# against 0.32, and setup lost up to 17 ps. repair_design passes over a
# net held constant, so scan_enable is free while it runs.
proc repair_slew {} {
  unset_case_analysis [get_ports scan_enable]
  repair_design -slew_margin 20 -verbose
  set_case_analysis 0 [get_ports scan_enable]
}
repair_slew

# Setup repair removes no buffer. It had taken out 39, among them hold
# buffers behind the input ports, one of which then missed hold at
# sign-off.
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 10 -setup_margin 12 -verbose

# Timing repair keeps slews under the limit but within no margin, and
# two such pins came out 7 ps over it once routed.
repair_slew

# Hold repair can stop short of zero on a few endpoints (RSZ-0064),
# and an input path at +0.3 ps here read -0.8 ps at sign-off. Each
# endpoint within 5 ps of a hold miss gets a delay cell of its own in
# front of the pin, where its setup slack can carry one.
# The pins are named first: a path end does not outlive the first
# insertion (the session aborted on the second).
set candidates [lmap path_end [find_timing_paths -path_delay min -slack_max 5 -group_path_count 100] {
  get_full_name [$path_end pin]
}]
set mended 0
foreach name [lsort -unique $candidates] {
  set setup [lindex [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1] 0]
  if {$setup eq "" || [sta::time_sta_ui [$setup slack]] < 60} {
    continue
  }
  insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins [get_pins $name] \
    -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  incr mended
}
report_eco "after the repairs, $mended delay cells added by hand"

# ---- legalization --------------------------------------------------
# Only new and resized cells and the old cells in the same square
# micron may move. With every old cell locked, 137 new cells had found
# no site (DPL-0036). Cells on a clock net are always locked.
proc bins {box size} {
  set found {}
  for {set x [expr {[$box xMin] / $size}]} {$x <= [$box xMax] / $size} {incr x} {
    for {set y [expr {[$box yMin] / $size}]} {$y <= [$box yMax] / $size} {incr y} {
      lappend found $x,$y
    }
  }
  return $found
}

# squares of the repaired cells
set changed 0
set open [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]
      && [lindex [dict get $placed $name] 0] eq [footprint [$inst getMaster]]} {
    continue
  }
  incr changed
  foreach bin [bins [$inst getBBox] $dbu] {
    dict set open $bin 1
  }
}

# locks
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set free 0
  foreach bin [bins [$inst getBBox] $dbu] {
    if {[dict exists $open $bin]} {
      set free 1
      break
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [dict exists $placed [$inst getName]]} {
      set free 0
    }
  }
  if {!$free} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- wires to route again ------------------------------------------
# A cell beside the repairs keeps its place, yet old wires next to new
# cells can leave a pin with no access point: the router stopped with
# DRT-1231 on a register's scan-enable pin whose own net had not
# changed, also with every signal net of the repairs' squares routed
# again. As at the top, every signal wire is therefore removed, the
# clock wires stay, and all nets are routed globally again.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  lassign [dict get $placed $name] old_footprint old_orient x y
  lassign [$inst getLocation] new_x new_y
  if {$x != $new_x || $y != $new_y} {
    incr moved
  }
}

set ripped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
utl::info FLW 932 "ECO: $changed new or resized cells, $moved moved, $ripped wires removed"

global_route -end_incremental -verbose
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
report_eco "after global routing"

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

# Detailed routing and the rest follow in the eco variant.
orfs_write_db $::env(ECO_RESULTS)/5_1_grt.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/5_1_grt.sdc
