# ------------------------------------------------------------------
# route_retry.tcl    detailed route of an ECO that kept its wires
# ------------------------------------------------------------------

# PRE_DETAIL_ROUTE_TCL of an ECO round that keeps the wires it did not
# touch (eco_round4.tcl). A detailed route on such a layout can stop
# with DRT-1231, a pin without an access point: kept wires around the
# pin block every access. The signal wires of every cell within
# ROUTE_RETRY_UM of that pin's cell, and of every cell on the pin's
# net, are then removed (their guides stay), the database goes back to
# 5_1_grt.odb, and the step stops with FLW-0955, on which make runs it
# again (mk/lane.mk). Any other error stops the run.
#
# The router's messages are held until it ends, so that the pin can be
# read from them; they are then printed to the log.

if {![info exists ::env(ROUTE_RETRY_UM)]} { set ::env(ROUTE_RETRY_UM) 4 }

rename detailed_route route_retry_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ROUTE_RETRY_UM) * $dbu}]
  set ::route_retry_args $args
  with_output_to_variable output {
    set ::route_retry_rc [catch {route_retry_detailed_route {*}$::route_retry_args} ::route_retry_message]
  }
  puts -nonewline $output
  if {!$::route_retry_rc} {
    return
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    error $::route_retry_message
  }
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set pin_name [string range $pin [expr {[string last / $pin] + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 953 "route retry: no cell $inst_name for pin $pin"
  }

  # cells around the pin and around every pin of its net
  set centers [list $inst]
  set net [[$inst findITerm $pin_name] getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] <= 300} {
    foreach iterm [$net getITerms] {
      lappend centers [$iterm getInst]
    }
  }
  set bin [expr {5 * $dbu}]
  set boxes [dict create]
  foreach center $centers {
    set box [$center getBBox]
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

  # their signal wires
  set removed 0
  set cells 0
  foreach other [$block getInsts] {
    set b [$other getBBox]
    set key [expr {[$b xMin] / $bin}],[expr {[$b yMin] / $bin}]
    if {![dict exists $boxes $key]} continue
    set near 0
    foreach area [dict get $boxes $key] {
      lassign $area x0 y0 x1 y1
      if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] >= $y0 && [$b yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} continue
    incr cells
    foreach iterm [$other getITerms] {
      set other_net [$iterm getNet]
      if {$other_net eq "NULL" || [$other_net isSpecial] || [$other_net getSigType] eq "CLOCK"} continue
      set wire [$other_net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
  }
  utl::info FLW 954 [format "route retry: %s has no access point; %d wires of %d cells within %.1f um of %d pins removed" \
    $pin $removed $cells [expr {double($reach) / $dbu}] [llength $centers]]

  # A second detailed_route in the same session kept 3,240 markers
  # through all its iterations, so the next try starts afresh from the
  # database written here.
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  utl::error FLW 955 "route retry: wires removed around $pin, route again"
}
