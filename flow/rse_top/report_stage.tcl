# ------------------------------------------------------------------
# report_stage.tcl    setup, hold and clock arrivals of a saved stage
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
# Before global routing, clock wires take M5's resistance, as the tree
# builder saw them (cts_pre.tcl).
if {[string match 5_* $stage] && [grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set out [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]

# ---- slack -------------------------------------------------------
# Failing endpoints are counted from the end-point listing.
proc failing {scene side} {
  utl::redirectStringBegin
  report_checks -path_delay $side -scenes $scene -group_path_count 100000 -slack_max 0 -format end
  regexp -all {\(VIOLATED\)} [utl::redirectStringEnd]
}

puts $out [format "%-6s %-6s %9s %11s %8s" corner check wns_ps tns_ps failing]
foreach scene {slow fast} {
  foreach {side name} {max setup min hold} {
    set found [sta::find_scene $scene]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $found $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]]
    set line [format "%-6s %-6s %9.1f %11.1f %8d" $scene $name $worst $total [failing $scene $side]]
    puts $out $line
    puts $line
  }
}

# ---- clock arrivals ----------------------------------------------
# Rising edges; late arrivals are the slow corner's and early ones the
# fast corner's.
# Each lane's registers see its pin arrival plus the insertion delay
# of its Liberty view.
proc arrivals {pins side} {
  set times {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path ne "NULL"} { lappend times [sta::time_sta_ui [$path arrival]] }
  }
  return $times
}

set flops {}
set lanes {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "rse_lane"} {
    lappend lanes $pin
  } elseif {![string match fakeram* $cell]} {
    lappend flops $pin
  }
}
if {[llength $lanes] == 0} {
  set lanes [get_pins -of_objects [get_cells -filter "ref_name == rse_lane"] -filter "name == clk"]
}

puts $out ""
puts $out [format "%-5s %-22s %8s %8s %8s" edge sinks min mean max]
foreach side {max min} {
  foreach {name pins} [list "top registers" $flops "lane clock pins" $lanes] {
    set times [arrivals $pins $side]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-5s %-22s %8.1f %8.1f %8.1f" $side "$name ([llength $times])" \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    puts $out $line
    puts $line
  }
}
foreach pin $lanes {
  puts $out [format "%-16s late %7.1f  early %7.1f" [get_full_name $pin] \
    [lindex [arrivals [list $pin] max] 0] [lindex [arrivals [list $pin] min] 0]]
}
close $out

report_clock_latency -clocks clk -scenes slow -include_internal_latency -digits 1 \
  >> $::env(REPORTS_DIR)/${stage}_timing.rpt
report_clock_latency -clocks clk -scenes fast -include_internal_latency -digits 1 \
  >> $::env(REPORTS_DIR)/${stage}_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $::env(REPORTS_DIR)/${stage}_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 >> $::env(REPORTS_DIR)/${stage}_timing.rpt
