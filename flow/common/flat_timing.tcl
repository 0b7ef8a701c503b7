# ------------------------------------------------------------------
# flat_timing.tcl    top and lane netlists timed as one design
# ------------------------------------------------------------------

suppress_msg 1212
set report $::env(FLAT_REPORT)

# ==================================================================
# Design
# ==================================================================

# The lane's Liberty view is not read, so each u_laneN links to the
# lane netlist and is timed through its own cells.
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rse_top

set lanes [lsort [lmap cell [get_cells -filter "ref_name == rse_lane" *] { get_full_name $cell }]]
set lane_spefs [dict create {*}$::env(FLAT_LANE_SPEFS)]
if {$::env(FLAT_TOP_SPEF) ne "" && $lanes ne [lsort [dict keys $lane_spefs]]} {
  error "lane instances $lanes, lane parasitics for [dict keys $lane_spefs]"
}
set lane_pattern "^([join $lanes |])/"
set lane_pins [get_pins [lmap lane $lanes { string cat $lane /* }]]

# ==================================================================
# Parasitics
# ==================================================================

# The top is read first. Each lane then adds its port nets to the top
# nets at its pins, which a later reading of the top would replace.
# The lane SPEF names '|' as divider because its flat names hold
# slashes. The Verilog reader keeps those slashes escaped, and the
# names match only with the network's divider left at '/'.
set start [clock seconds]
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane [dict get $lane_spefs $lane]
  }
}
puts "FLAT spef_seconds [expr {[clock seconds] - $start}]"

# ---- annotation --------------------------------------------------
# A driver that reaches no load (a clock tree's dummy load, an unused
# port) has nothing to annotate and is counted apart. A name that
# cannot be found again counts as loaded.
report_parasitic_annotation -report_unannotated > $report.annotation
set loaded {}
set floating 0
set partial 0
set section none
foreach line [split [read [set handle [open $report.annotation]]] \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    if {$partly ne ""} { set partial $count }
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section ne "none"} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend loaded $name
    continue
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      incr loads [expr {[[$edges next] role] eq "wire"}]
    }
    $edges finish
  }
  if {$loads} { lappend loaded $name } else { incr floating }
}
close $handle
puts "FLAT unannotated [llength $loaded]"
puts "FLAT partial $partial"
puts "FLAT floating $floating"
foreach name [lrange $loaded 0 9] {
  puts "FLAT unannotated_driver $name"
}

# ==================================================================
# Constraints
# ==================================================================

# The SDC places port budgets against the register nearest the mean
# clock arrival. Sign-off of the top counts only the top's registers,
# with lanes and SRAMs as macros. Here the lanes are flat, so the
# procedure's register list is narrowed to the top's own after each time
# the SDC sources it.
set ::clock_tree_built [expr {!$::env(FLAT_IDEAL_CLOCKS)}]
set macro_cells $::env(FLAT_MACRO_CELLS)
set own_latencies {
  set found {}
  dict for {clock pins} [every_latency $skip] {
    dict for {pin corners} $pins {
      if {![regexp $::lane_pattern [sta::get_full_name $pin]]} { dict set found $clock $pin $corners }
    }
  }
  return $found
}

proc narrow_registers {args} {
  if {[info procs ::clock_arrival::latencies] eq ""} return
  if {[info body ::clock_arrival::latencies] eq $::own_latencies} return
  catch {rename ::clock_arrival::every_latency {}}
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} $::own_latencies
  proc ::clock_arrival::macros {} { return $::macro_cells }
}
trace add execution source leave narrow_registers

read_sdc $::env(FLAT_SDC)
trace remove execution source leave narrow_registers

if {!$::env(FLAT_IDEAL_CLOCKS)} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ---- budget references -------------------------------------------
# The settings above clear the arrivals, which are timed again before
# the reference registers are read.
sta::worst_slack_cmd max
foreach {key pin} [array get ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock]
  puts "FLAT reference $clock [sta::get_full_name $pin] [format %.1f [sta::time_sta_ui [lindex $arrival 1]]]"
}

# ==================================================================
# Slack by path class
# ==================================================================

# Paths are wholly inside the top, wholly inside a lane, or cross a
# lane pin. The three must account for the design's worst slack. A
# path from top to top that passes through a lane, or from lane to
# lane through the top, is not counted as inside.
set top_starts [all_inputs]
set top_ends [all_outputs]
set lane_starts {}
set lane_ends {}
foreach pin [all_registers -clock_pins] {
  if {[regexp $lane_pattern [get_full_name $pin]]} { lappend lane_starts $pin } else { lappend top_starts $pin }
}
foreach pin [all_registers -data_pins] {
  if {[regexp $lane_pattern [get_full_name $pin]]} { lappend lane_ends $pin } else { lappend top_ends $pin }
}
puts "FLAT instances [llength [get_cells -hierarchical *]]"
puts "FLAT lane_pins [llength $lane_pins]"

set classes [dict create crossing [list -through $lane_pins]]
foreach class {top lane} {
  set starts [set ${class}_starts]
  set ends [set ${class}_ends]
  dict set classes $class [expr {[llength $starts] && [llength $ends] ? [list -from $starts -to $ends] : {}}]
}
set fields {-fields {slew cap fanout input_pin} -digits 1}
report_checks -path_delay max -group_path_count 3 {*}$fields > $report
report_checks -path_delay min -group_path_count 3 {*}$fields >> $report

proc levels_on {path} {
  set found {}
  foreach point [get_property $path points] {
    if {![regexp $::lane_pattern [get_full_name [get_property $point pin]] -> level]} { set level top }
    dict set found $level 1
  }
  return [dict keys $found]
}

proc inside {class path} {
  set levels [levels_on $path]
  expr {[llength $levels] == 1 && ($class eq "top") == ($levels eq "top")}
}

# One search a class and side gives the figure and the report.
foreach {side name} {max setup min hold} {
  puts "FLAT ${name}_wns [worst_slack -$side]"
  puts "FLAT ${name}_tns [total_negative_slack -$side]"
  foreach class {top lane crossing} {
    set arguments [dict get $classes $class]
    if {$arguments eq ""} {
      puts "FLAT ${name}_$class none"
      continue
    }
    set paths [find_timing_paths {*}$arguments -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
                 -sort_by_slack]
    if {$class ne "crossing"} {
      set paths [lmap path $paths { if {![inside $class $path]} continue; set path }]
    }
    puts "FLAT ${name}_$class [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]"

    sta::redirect_file_append_begin $report
    sta::report_line "\n==== $name, worst paths $class"
    set options {-format end -digits 1}
    sta::parse_report_path_options report_checks options end 1
    sta::report_path_ends $paths
    set options [list -format full_clock_expanded {*}$fields]
    sta::parse_report_path_options report_checks options full 1
    sta::report_path_ends [lrange $paths 0 [expr {$class eq "crossing" ? 4 : 0}]]
    sta::redirect_file_end
  }
}

# ==================================================================
# Lane pins without a timed path
# ==================================================================

# A lane pin counts as timed when a path with a required time reaches
# a load on its far side. Clock pins and pins held by case analysis
# are left out.
set untimed {}
foreach pin $lane_pins {
  set lane [lindex [split [get_full_name $pin] /] 0]
  set inward [expr {[get_property $pin direction] eq "input"}]
  set exempt 0
  set timed 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_hierarchical]} continue
    if {[sta::is_clock $other] || [sta::pin_sim_logic_value $other] in {0 1}} { set exempt 1; break }
    if {![$other is_load] || [string match $lane/* [get_full_name $other]] != $inward} continue
    if {[get_property $other slack_max] < 1e20} { set timed 1 }
  }
  $pins finish
  if {!$exempt && !$timed} { lappend untimed [get_full_name $pin] }
}
puts "FLAT untimed_lane_pins [llength $untimed]"
foreach name [lrange $untimed 0 9] {
  puts "FLAT untimed_lane_pin $name"
}

puts "FLAT done 1"
