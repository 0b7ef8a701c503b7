# ------------------------------------------------------------------
# eco.tcl    last repairs on the routed top, wires kept
# ------------------------------------------------------------------

# The timer holds one mode at a time, so each session repairs one mode
# (ECO_STEP): func repairs slew, setup and hold, shift repairs hold, and
# check times func again after the shift round, with that round's cells
# held, and repairs only slew.

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
switch $step {
  func - check { set sdc $::env(ECO_FUNC_SDC) }
  shift        { set sdc $::env(ECO_SHIFT_SDC) }
  default      { utl::error FLW 940 "ECO_STEP must be func, shift or check, not $step" }
}

# ---- database ------------------------------------------------------
# The database is read without an SDC. 6_final.sdc holds port delays
# with reference pins, which the mode's SDC can neither replace nor
# unset (sdc.tcl refuses, because the timer crashes later).
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Registers, latches and clock gates keep their masters and sites, so
# that no clock net loses its wire. The port budgets follow the mean
# register arrival, which a rerouted clock leaf would move.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {SDF* *DFF* DHL* DLL* ICG*}

# No repair may use HB1, which the lane's ECO cut to on a long wire
# whose routed capacitance then came out 30% over its estimate.
set_dont_use HB1xp67*

# The global router gets the top's layers and adjustments, which the
# detailed route stage had narrowed to M7 in the database.
source $::env(FASTROUTE_TCL)

# ---- names ---------------------------------------------------------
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

# ---- parasitics ------------------------------------------------------
# A net that an earlier session changed has lost its wire, and its
# entry in the base SPEF no longer matches its pins. The timer can
# estimate every net from its global route or none, and a SPEF read
# drops every estimate. Such nets therefore take their estimates into a
# copy of the base SPEF, in place of their old entries.
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Estimates come in ps, fF and kohm, the base SPEF in ns, pF and ohm.
# A net that the global router left without a route (all its pins in
# one tile) has no estimate and keeps its base entry.
proc merge_parasitics {names estimates merged} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }

  # estimates of the wanted nets
  set blocks [dict create]
  set estimated [open $estimates]
  set copy 0
  set section ""
  while {[gets $estimated line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
      set plain [string map {\\ {}} $name]
      set copy [dict exists $wanted $plain]
      if {$copy} {
        dict set blocks $plain [list "*D_NET $name [expr {$total * 1e-3}]"]
      }
      continue
    }
    if {!$copy} {
      continue
    }
    if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
      dict lappend blocks $plain $line
      set copy [expr {$section ne "END"}]
      continue
    }
    set fields [split [string trim $line]]
    set value [lindex $fields end]
    switch $section {
      CAP { lset fields end [expr {$value * 1e-3}] }
      RES { lset fields end [expr {$value * 1e3}] }
    }
    dict lappend blocks $plain [join $fields]
  }
  close $estimated

  # base entries without the estimated nets, then the estimates
  set base [open $::env(ECO_SPEF)]
  set out  [open $merged w]
  set dropped [dict create]
  set skip 0
  while {[gets $base line] >= 0} {
    if {$skip} {
      set skip [expr {$line ne "*END"}]
      continue
    }
    if {[regexp {^\*D_NET (\*\d+) } $line -> index] && [dict exists $dropped $index]} {
      set skip 1
      continue
    }
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $blocks [string map {\\ {}} $name]]} {
      dict set dropped $index 1
    }
    if {[string match {\*PROGRAM *} $line]} {
      set line {*PROGRAM "flow/rse_top/eco.tcl"}
    }
    puts $out $line
  }
  close $base
  dict for {name lines} $blocks {
    puts $out ""
    puts $out [join $lines \n]
  }
  close $out

  set missing [dict keys [dict remove $wanted {*}[dict keys $blocks]]]
  if {[llength $missing]} {
    utl::warn FLW 941 "ECO: [llength $missing] unrouted nets have no global route and keep\
      their base entries, among them [lrange $missing 0 4]"
  }
  return [dict size $blocks]
}

# Untouched nets keep their extracted parasitics, and each net that a
# repair changes is estimated from its incremental global route. The
# guides must be read back first, or repair_design's buffering crashes
# in getPinGridPositions.
if {![grt::have_routes]} {
  utl::error FLW 933 "[file tail $::env(ECO_DB)] holds no route guides"
}

# Rerouted nets over 8 fF came out of the lane's extraction with 7%
# more capacitance than their global routes had (median), and long
# ones up to 30% more. Their estimates therefore take the platform's
# layer capacitance times 1.2.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
    set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {1.2 * $farads}]
  }
}
close $rc_file

# ---- constraints -----------------------------------------------------
# The mode's SDC places the port budgets against the mean register
# arrival, so the extracted clock nets are read before it. Loads set
# after a SPEF are timed wrongly until it is read once more. The last
# three settings are sign-off's own.
#
# The routed first round's guides, read back in the second, did not
# rebuild every net's tree (RSZ-0074 on net6147: a route to 15 of its 16
# pins), so that round's repairs estimate the nets they change from
# their placement (ECO_ESTIMATE).
est::set_parasitics_src $::env(ECO_ESTIMATE)
set unrouted [unrouted_nets]
set spef $::env(ECO_SPEF)
if {[llength $unrouted]} {
  set root [file rootname $::env(ECO_OUT)]
  estimate_parasitics -global_routing -spef_file ${root}_grt.spef
  set spef ${root}.spef
  merge_parasitics $unrouted ${root}_grt_slow.spef $spef
  file delete ${root}_grt_slow.spef ${root}_grt_fast.spef
}
utl::info FLW 930 "ECO $step: [llength $unrouted] nets without a wire take their global route estimates"

proc read_parasitics {spef} {
  sta::set_path_divider |
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  sta::set_path_divider /
}

read_parasitics $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef

# With both corners in one session, the timer takes the insertion delay
# of the generated clk_axi from the other corner. On the base layout it
# read setup at -163.0 ps (SS) and hold at -35.6 ps (FF) on AXI
# registers that sign-off, one corner a session, times at +18.1 and
# +9.8 ps. Paths to and from clk_axi are therefore left out of this
# session's repairs, and sign-off times them.
if {$step ne "shift"} {
  set_false_path -from [get_clocks clk_axi]
  set_false_path -to [get_clocks clk_axi]
}

# With scan_enable held at 1, the timer takes the AXI clock gate's
# output for a constant and disables its clock arc, so in shift mode
# the AXI registers had no clock and 131 endpoints (irq and axi_rdata
# among them) no check. Sign-off's view of the cell keeps the arc. The
# shift session therefore frees the gate's SE pin alone, and then
# requires irq to be timed.
if {$step eq "shift"} {
  foreach cell [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"] {
    if {[string match {u_clock_reset[./]*} [get_full_name $cell]]} {
      set_logic_dc [get_pins -of_objects $cell -filter "name == SE"]
    }
  }
  if {![llength [find_timing_paths -path_delay min -to [get_ports irq]]]} {
    utl::error FLW 943 "ECO shift: irq has no hold check, so the AXI registers have no clock"
  }
}

# ---- setup room of the function mode --------------------------------
# The shift session times the shift mode alone, whose setup has a 10 ns
# period. In the second round of top_eco_5 its hold repair put HB4 delay
# cells (137 ps at SS) on four lane 3 ring inputs that missed hold by
# 1.3 ps, and took the function mode's setup to -85.0 ps at sign-off
# (top_signoff_6). The function session therefore writes the function
# mode's setup slack of every pin on the worst path to each endpoint
# with less than room_limit ps (ECO_ROOM), and the shift session keeps
# hold repair off those paths' nets and sizes its own edits by it. An
# HB4, the slowest cell that hold repair took, costs 137 ps at SS.
set room_limit 150
set room [dict create]
set room_nets {}
if {$step eq "shift"} {
  set listing [open $::env(ECO_ROOM)]
  foreach line [split [read $listing] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    set cut [string last " " $line]
    set name [string range $line 0 [expr {$cut - 1}]]
    set slack [string range $line [expr {$cut + 1}] end]
    if {![string is double -strict $slack]} {
      utl::error FLW 961 "ECO shift: unparsed line in [file tail $::env(ECO_ROOM)]: $line"
    }
    # A port's net bears the port's name.
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      utl::error FLW 962 "ECO shift: pin $name of [file tail $::env(ECO_ROOM)] not found"
    }
    dict set room $name $slack
    foreach net $net {
      dict set room_nets [get_full_name $net] $net
    }
  }
  close $listing
  set room_nets [dict values $room_nets]
  utl::info FLW 963 "ECO shift: [dict size $room] pins of the function mode under $room_limit ps\
    of setup slack, on [llength $room_nets] nets"
}

# The room of a pin is its function mode setup slack at SS: measured in
# the function session, read from its list in the shift session, where
# a pin not listed has at least room_limit.
proc setup_room {pin} {
  global step room room_limit
  if {$step eq "shift"} {
    set name [get_full_name $pin]
    if {[dict exists $room $name]} {
      return [dict get $room $name]
    }
    return $room_limit
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# A slack query searches again and frees the paths found before it
# (a crash in Path::vertex), so every path's pins are taken first.
proc write_setup_room {file} {
  global room_limit
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $room_limit \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend paths [[$path_end path] pins]
  }
  set seen [dict create]
  foreach pins $paths {
    foreach pin $pins {
      if {[get_property $pin is_register_clock]} {
        break
      }
      dict set seen [get_full_name $pin] $pin
    }
  }
  dict for {name pin} $seen {
    dict set seen $name [get_property $pin slack_max]
  }
  set listing [open $file w]
  puts $listing "# function mode setup slack (ps, SS) of each pin on the worst path to every\
    endpoint under $room_limit ps, written by flow/rse_top/eco.tcl"
  dict for {name slack} $seen {
    puts $listing [format "%s %.1f" $name $slack]
  }
  close $listing
  utl::info FLW 964 "ECO func: [dict size $seen] pins under $room_limit ps of setup slack listed\
    for the shift session"
}

# ---- reports ---------------------------------------------------------
proc slack_figures {} {
  set figures {}
  foreach scene {slow fast} {
    set found [sta::find_scene $scene]
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $found $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]]
    }
  }
  return $figures
}

proc report_eco {stage} {
  global step
  set figures [slack_figures]
  foreach scene {slow fast} offset {0 4} {
    lassign [lrange $figures $offset [expr {$offset + 3}]] setup setup_total hold hold_total
    utl::info FLW 931 [format "ECO %-5s %-4s %-20s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" \
      $step $scene $stage $setup $setup_total $hold $hold_total]
  }
  utl::info FLW 939 "ECO $step $stage: [sta::max_slew_violation_count] slew violations"
  return $figures
}

set before [report_eco "before the repairs"]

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
set connected [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connected [$net getName] [net_pins $net]
  }
}

# ---- repairs -------------------------------------------------------
# Estimated from placement, the repairs leave the global router unaware
# of the nets they make, and the second round's first run left 115 new
# nets without a guide. The router's incremental mode therefore starts
# ahead of them.
if {$::env(ECO_ESTIMATE) eq "placement"} {
  global_route -start_incremental
}

# The slew margin covers nets routed anew, which came out slower than
# their global routes: with a margin of 20%, two port buffers' long
# routes came out at 325 ps against the limit of 320 (top_signoff_4).
# repair_design passes over a net held constant, so scan_enable is free
# while it runs.
proc repair_slew {} {
  unset_case_analysis [get_ports scan_enable]
  repair_design -slew_margin 30 -verbose
  set_case_analysis 0 [get_ports scan_enable]
}

# Hold repair can stop short of zero (RSZ-0064). On the top of commit
# 09e4b69 it left 1,328 lane input pins at up to -19.6 ps at FF and
# added 19 buffers, although their setup had 150 ps to spare at SS. Each
# endpoint still under the floor therefore gets a delay cell of its own
# in front of the pin, in up to three rounds, where its setup has room
# for one (60 ps at SS), or else its driver swapped to a slower
# threshold voltage (slower_driver).
#
# insert_buffer puts the cell at the load pin. On the top of commit
# 68c3398 that stood 582 of 593 such cells within 2 um of a lane's west
# edge, in front of the lane's M4 pins, and the detailed route stalled
# there with 34 M4 to M6 shorts (top_eco_2). Each cell therefore goes
# half way between the net's driver and the pin, which for a ring or
# fill input is the middle of the west column.
proc pin_location {iterm_or_bterm} {
  # getObjectType gives a number, so a port is known by its handle's
  # type name.
  if {[string match *dbBTerm* $iterm_or_bterm]} {
    lassign [$iterm_or_bterm getFirstPinLocation] found x y
  } else {
    lassign [$iterm_or_bterm getAvgXY] found x y
  }
  if {!$found} {
    utl::error FLW 956 "ECO: pin [$iterm_or_bterm getName] has no shape"
  }
  list $x $y
}

proc delay_cell_location {pin} {
  set block [ord::get_db_block]
  set load  [sta::sta_to_db_pin $pin]
  if {$load eq "NULL" || $load eq ""} {
    utl::error FLW 957 "ECO: pin [get_full_name $pin] is not in the database"
  }
  set net [$load getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 958 "ECO: net [$net getName] of [get_full_name $pin] has no driver"
  }
  lassign [pin_location $load] load_x load_y
  lassign [pin_location $driver] driver_x driver_y
  set dbu [$block getDbUnitsPerMicron]
  list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]
}

# A lane's scan outputs leave it at its east end and reach the south
# ports over lanes 2 and 3, where no cell can stand. Repair on estimates
# kept one driver on each such net, and at sign-off 15 scan outputs
# that ran 155 to 192 um from their drivers missed the slew limit by up
# to 159 ps, the driver a BUFx24 on some (top_signoff_6); the longest
# output net that met it ran 77 um from a BUFx2 (pass_out[88]). Each
# output port net longer than reach um (driver to port, Manhattan)
# therefore gets repeaters spaced evenly along the leg straight in from
# the port, each point over a lane moved to the nearest channel, margin
# or column beside it.
proc repair_port_wires {reach cell} {
  global step
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "rse_lane"} {
      set box [$inst getBBox]
      lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set reach_dbu [expr {round($reach * $dbu)}]
  set nets 0
  set inserted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_location $bterm] port_x port_y
    lassign [pin_location $driver] driver_x driver_y
    set length [expr {abs($port_x - $driver_x) + abs($port_y - $driver_y)}]
    if {$length <= $reach_dbu} {
      continue
    }
    incr nets
    set count [expr {int(ceil(double($length) / $reach_dbu)) - 1}]
    set vertical [expr {$port_y <= [$core yMin] || $port_y >= [$core yMax]}]
    set load [get_ports [$bterm getName]]
    for {set i 1} {$i <= $count} {incr i} {
      set along [expr {double($i) * $length / ($count + 1)}]
      if {$vertical} {
        set leg [expr {abs($driver_y - $port_y)}]
        if {$along <= $leg} {
          set x $port_x
          set y [expr {$port_y + ($driver_y >= $port_y ? 1 : -1) * $along}]
        } else {
          set x [expr {$port_x + ($driver_x >= $port_x ? 1 : -1) * ($along - $leg)}]
          set y $driver_y
        }
      } else {
        set leg [expr {abs($driver_x - $port_x)}]
        if {$along <= $leg} {
          set x [expr {$port_x + ($driver_x >= $port_x ? 1 : -1) * $along}]
          set y $port_y
        } else {
          set x $driver_x
          set y [expr {$port_y + ($driver_y >= $port_y ? 1 : -1) * ($along - $leg)}]
        }
      }
      foreach lane $lanes {
        lassign $lane x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set moves [list \
            [list [expr {$x - $x0}] [expr {$x0 - $dbu}] $y] \
            [list [expr {$x1 - $x}] [expr {$x1 + $dbu}] $y] \
            [list [expr {$y - $y0}] $x [expr {$y0 - $dbu}]] \
            [list [expr {$y1 - $y}] $x [expr {$y1 + $dbu}]]]
          lassign [lindex [lsort -real -index 0 $moves] 0] - x y
        }
      }
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $dbu)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $dbu)}]
      set name eco_${step}_port_$inserted
      set buffer [insert_buffer -buffer_cell $cell -load_pins $load \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net]
      set load [get_pins -of_objects $buffer -filter "direction == input"]
      incr inserted
    }
  }
  utl::info FLW 960 "ECO $step: $inserted repeaters on $nets output port nets over $reach um"
}

# A swap of a net's driver to the next slower threshold voltage keeps
# its pins and wires, and adds some 6 to 10 ps at SS and 2.5 to 4 ps at
# FF (BUFx2, library tables at 20 ps input slew). A hold miss whose
# setup has no room for a delay cell takes that swap where the driver's
# own setup room is at least swap_room ps.
set swap_room 20
proc slower_driver {pin} {
  global swap_room
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  set driver [lindex $drivers 0]
  set cell [get_cells -of_objects $driver]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock] || [$master isSequential] || [setup_room $driver] < $swap_room} {
    return ""
  }
  set name [$master getName]
  if {![regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L slower]
      && ![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R slower]} {
    return ""
  }
  set lib_cells [get_lib_cells -quiet */$slower]
  if {![llength $lib_cells]} {
    return ""
  }
  list $cell [lindex $lib_cells 0]
}

proc repair_hold {hold_margin setup_margin floor} {
  global step room_nets
  if {$step eq "shift" && [llength $room_nets]} {
    set_dont_touch $room_nets
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  if {$step eq "shift" && [llength $room_nets]} {
    unset_dont_touch $room_nets
  }
  set mended 0
  set swapped 0
  set edited [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set added 0
    set tight 0
    # Paths found before an edit are stale after it, so the endpoints
    # are collected first.
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $floor -group_path_count 5000] {
      lappend ends [$path_end pin]
    }
    # The shift session's room is read once, so it edits each endpoint
    # once.
    set pins {}
    set swaps {}
    foreach pin $ends {
      if {[$pin is_top_level_port]} {
        utl::warn FLW 934 "ECO $step: hold still missed at port [get_full_name $pin]"
        continue
      }
      set name [get_full_name $pin]
      if {$step eq "shift" && [dict exists $edited $name]} {
        incr tight
        continue
      }
      set setup [setup_room $pin]
      if {$setup >= 60} {
        lappend pins $pin
      } elseif {[set swap [slower_driver $pin]] ne ""} {
        lappend swaps $swap
      } else {
        incr tight
        continue
      }
      dict set edited $name 1
    }
    foreach pin $pins {
      insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins $pin \
        -location [delay_cell_location $pin] -buffer_name eco_${step}_hold_$mended -net_name eco_${step}_hold_net_$mended
      incr mended
      incr added
    }
    foreach swap [lsort -unique $swaps] {
      replace_cell {*}$swap
      incr swapped
      incr added
    }
    if {$added == 0} {
      break
    }
  }
  utl::info FLW 935 "ECO $step: $mended delay cells added and $swapped drivers swapped to a slower\
    threshold voltage by hand, $tight endpoints left for want of setup slack"
}

proc failing {figures} {
  lassign $figures slow_setup - slow_hold - fast_setup - fast_hold -
  list [expr {min($slow_setup, $fast_setup) < 0}] [expr {min($slow_hold, $fast_hold) < 0}]
}

# The shift mode's setup has a 10 ns period, so its hold repair has no
# setup to keep there, and each hold buffer it adds sits on a path whose
# function mode setup only the check session sees. The function session
# leaves a shared path under its floor of 10 ps where setup has no room
# for a delay cell, so the shift session repairs real misses only: with
# a margin of 5 ps it put HB4 delay cells (160 ps at SS) on ring and
# fill inputs at +3.2 ps, and took the function mode's setup from -41.4
# to -128.2 ps. The function session's margin is 15 ps, since the
# reroute took hold at FF 5 ps below the estimate (top_signoff_4:
# -1.2 ps).
switch $step {
  func {
    repair_port_wires 80 BUFx4_ASAP7_75t_L
    repair_slew

    # Setup repair removes no buffer. The lane's ECO had taken out hold
    # buffers behind input ports, one of which then missed hold.
    repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal -verbose
    repair_hold 15 12 10
    repair_slew
    write_setup_room $::env(ECO_ROOM)
  }
  shift {
    repair_hold 0 0 0
  }
  check {
    # cells of the shift round
    set kept 0
    set listing [open $::env(ECO_KEEP)]
    foreach name [split [read $listing] \n] {
      if {$name ne "" && ![string match #* $name]} {
        set_dont_touch [get_cells $name]
        incr kept
      }
    }
    close $listing
    utl::info FLW 936 "ECO check: $kept cells of the shift round held"

    # A setup round here had taken WNS from -45.4 to -37.6 ps and sped
    # up a pass_in path, whose hold repair then had to buffer a net of a
    # held cell and stopped (RSZ-3009). Timing misses are therefore only
    # reported here and left to sign-off.
    lassign $before setup - - - - - hold -
    lassign [failing $before] setup_failing hold_failing
    if {$setup_failing || $hold_failing} {
      utl::warn FLW 937 [format "ECO check: function mode misses after the shift round\
        (setup %.1f ps at SS, hold %.1f ps at FF) are left to sign-off" $setup $hold]
    }
    if {[sta::max_slew_violation_count] > 0} {
      repair_slew
    }
  }
}
report_eco "after the repairs"

# ---- legalization --------------------------------------------------
# Only new and resized cells and the old cells in the same square
# micron may move. With every old cell locked, 137 new cells had found
# no site in the lane (DPL-0036). Cells on a clock net, the lanes and
# the SRAMs are always locked.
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
set added {}
set open [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]
      && [lindex [dict get $placed $name] 0] eq [footprint [$inst getMaster]]} {
    continue
  }
  incr changed
  if {![dict exists $placed $name]} {
    lappend added $name
  }
  foreach bin [bins [$inst getBBox] $dbu] {
    dict set open $bin 1
  }
}

# The lanes' west edges hold their M4 input pins. A new cell that ends
# within 2 um of such an edge moves 2 um west of it before legalization,
# so that the edge keeps the cells that the base route had there.
set edge_clearance [expr {2 * $dbu}]
set lane_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "rse_lane"} {
    set box [$inst getBBox]
    lappend lane_edges [list [$box xMin] [$box yMin] [$box yMax]]
  }
}
set clear_moves {}
foreach name $added {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  foreach edge $lane_edges {
    lassign $edge edge_x y_min y_max
    if {[$box xMax] > $edge_x - $edge_clearance && [$box xMin] < $edge_x
        && [$box yMax] > $y_min && [$box yMin] < $y_max} {
      set new_x [expr {$edge_x - $edge_clearance - [$box getDX]}]
      lappend clear_moves [list $inst $new_x [$box yMin]]
      for {set x [expr {$new_x / $dbu}]} {$x <= [$box xMax] / $dbu} {incr x} {
        for {set y [expr {[$box yMin] / $dbu}]} {$y <= [$box yMax] / $dbu} {incr y} {
          dict set open $x,$y 1
        }
      }
      break
    }
  }
}
utl::info FLW 959 "ECO $step: [llength $clear_moves] new cells moved clear of the lanes' west edges"

# locks
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set free [expr {![[$inst getMaster] isBlock]}]
  if {$free} {
    set free 0
    foreach bin [bins [$inst getBBox] $dbu] {
      if {[dict exists $open $bin]} {
        set free 1
        break
      }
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

# The global router sees only moves made after it starts.
if {$::env(ECO_ESTIMATE) ne "placement"} {
  global_route -start_incremental
}
foreach move $clear_moves {
  lassign $move inst x y
  $inst setLocation $x $y
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- wires to route again ------------------------------------------
# A net loses its wire when a cell on it is new, resized or moved, or
# when its pins changed. Every other wire stays as routed.
set dirty [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] old_footprint old_orient x y
    lassign [$inst getLocation] new_x new_y
    if {$old_footprint eq [footprint [$inst getMaster]]
        && $old_orient eq [$inst getOrient] && $x == $new_x && $y == $new_y} {
      continue
    }
    if {$x != $new_x || $y != $new_y} {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial]
      && (![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net])} {
    dict set dirty $name $net
  }
}

# A clock net that lost its wire would move the register arrivals that
# the port budgets count from.
set ripped 0
dict for {name net} $dirty {
  if {[$net getSigType] eq "CLOCK"} {
    utl::error FLW 942 "ECO $step: clock net $name changed"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}

# On the third-pass top, routing only the 4,246 changed nets took the
# detailed router 99 minutes and left 6 shorts at the lanes' west edge:
# the routed neighbours held the M4 tracks into three lane pins, and the
# router came down onto them through the lane's M5 and M6 blockage. The
# last session therefore removes every signal wire, keeps the clock
# wires, and the detailed router routes the signal nets afresh along
# the new guides, as in the main flow (48 minutes on the closure top).
if {$step eq "check"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
}
utl::info FLW 932 "ECO $step: $changed new or resized cells ([llength $added] new), $moved moved,\
  $ripped wires removed, [llength [unrouted_nets]] nets without a wire in all"

global_route -end_incremental -verbose

# The incremental route leaves every untouched net on its old guide.
# Routed again along such guides, the ECO's new nets into the lanes'
# scan and fill pins kept 24 to 40 shorts with the lanes' M4 to M6
# obstruction at their west edges (top_eco_2, top_eco_3), where the
# base route, whose guides came from one global route of all nets, had
# none. Once every signal wire is gone, all nets are therefore routed
# globally again, as in the main flow.
if {$step eq "check"} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}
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

# The check session holds the shift round's new cells.
if {$step eq "shift"} {
  set listing [open [file rootname $::env(ECO_OUT)].cells w]
  puts $listing "# new cells of the shift session, written by flow/rse_top/eco.tcl"
  puts $listing [join $added \n]
  close $listing
}

# The check session held the shift round's cells with set_dont_touch,
# and the database keeps that mark, so global_connect skipped them:
# top_signoff_4 found their 420 supply pins on no net. The mark comes
# off before every session's new cells are tied to the supplies.
if {$step eq "check"} {
  set listing [open $::env(ECO_KEEP)]
  foreach name [split [read $listing] \n] {
    if {$name ne "" && ![string match #* $name]} {
      unset_dont_touch [get_cells $name]
    }
  }
  close $listing
}
global_connect

# The next session, or the detailed route of the eco variant, follows.
orfs_write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
