# ------------------------------------------------------------------
# ocv_share.tcl    setup slack lost to on-chip-variation derates
# ------------------------------------------------------------------

suppress_message STA 1212
set report $::env(OCV_REPORT)
set path_count [expr {[info exists ::env(OCV_PATHS)] ? $::env(OCV_PATHS) : 20}]
set tolerance 0.05

# ==================================================================
# Session
# ==================================================================

# The libraries, database, parasitics and mode variables come from the
# timing script that sign-off logged for the corner, so that this
# session is set up exactly as sign-off's. Only its plain assignments
# are read, in a safe interpreter.
set reader [interp create -safe]
set handle [open $::env(OCV_SESSION)]
set logged [read $handle]
close $handle
foreach name {libs odb spef vars facts} {
  if {![regexp -line "^set ::so::$name (.*)\$" $logged -> value]} {
    error "$::env(OCV_SESSION): no ::so::$name"
  }
  set session($name) [lindex [$reader eval "list $value"] 0]
}
interp delete $reader
if {[info exists ::env(OCV_SPEF)] && $::env(OCV_SPEF) ne ""} {
  set session(spef) $::env(OCV_SPEF)
}
puts "OCV spef $session(spef)"

foreach library $session(libs) {
  read_liberty $library
}
read_db $session(odb)

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $session(spef)

# ---- annotation --------------------------------------------------
# A routed net with two pins or more must be annotated. The count is
# made on the database nets, as sign-off makes it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
  error "cannot read report_parasitic_annotation"
}
set bare {}
foreach line [split $text \n] {
  dict set bare [string map {\\ {}} [string trim $line]] 1
}
set unannotated {}
foreach net [[ord::get_db_block] getNets] {
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach pin $pins {
    if {[dict exists $bare [string map {\\ {}} [$pin getName]]]} {
      lappend unannotated [$net getName]
      break
    }
  }
}
puts "OCV unannotated [llength $unannotated]"
if {[llength $unannotated]} {
  error "[llength $unannotated] routed nets without parasitics, first [lindex $unannotated 0]"
}

# ==================================================================
# Constraints
# ==================================================================

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# A latency on a pin is a request to the tree builder and is dropped,
# and supply ports take no load, as in sign-off's session.
rename ::sta::set_clock_latency_cmd ::sta::pin_free_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} { pin_free_clock_latency_cmd $clock $pin {*}$args }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::supply_free_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} { supply_free_%s $port {*}$args }
  } $command]
}

# Each derate the SDC sets is kept, so that the clock paths and then
# all paths can be timed again without them.
set derates {}
proc keep_derate {command operation} {
  lappend ::derates [lrange $command 1 end]
}
trace add execution set_timing_derate enter keep_derate

foreach {name value} $session(vars) {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(OCV_ROOT)
foreach file $::env(OCV_SDC) {
  source $file
}
cd $here
trace remove execution set_timing_derate enter keep_derate
if {![llength $derates]} {
  error "the SDC sets no timing derate"
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asked for arrivals, and the timer keeps each net's reduced
# model from then on. The parasitics are read again after the loads.
read_parasitics $session(spef)

# ---- sign-off's worst slack --------------------------------------
proc ps {seconds} { expr {$seconds * 1e12} }

set signoff_worst ""
set handle [open $session(facts)]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lrange $fields 0 1] eq {worst max}} { set signoff_worst [expr {[lindex $fields 2] * 1e3}] }
}
close $handle
if {$signoff_worst eq ""} {
  error "$session(facts): no worst setup slack"
}
set worst [ps [sta::worst_slack_cmd max]]
puts [format "OCV worst %.1f signoff %.1f" $worst $signoff_worst]
if {abs($worst - $signoff_worst) > $tolerance} {
  error [format "worst setup %.2f ps, sign-off %.2f ps" $worst $signoff_worst]
}

# ==================================================================
# Path classes
# ==================================================================

# A class is a name and the arguments that select its paths. Every
# object list in them must match something, and a path group must
# exist, because an empty -from or -to would select every path.
set classes {}
foreach {name arguments} $::env(OCV_CLASSES) {
  set arguments [uplevel #0 [list eval "list $arguments"]]
  foreach {key value} $arguments {
    if {$key eq "-path_group"} {
      if {![sta::is_path_group_name $value]} { error "class $name: no path group '$value'" }
    } elseif {[regexp {^-(rise_|fall_)?(from|through|to)$} $key]} {
      if {![llength $value]} { error "class $name: $key matches nothing" }
    } else {
      error "class $name: unknown key $key"
    }
  }
  dict set classes $name $arguments
}
if {![dict size $classes]} {
  error "no path class given"
}

# ==================================================================
# Path reading
# ==================================================================

# The full clock-expanded report is read line by line, and a line of
# no known kind stops the run.
set known_steps {
  {clock source latency} {input external delay} {output external delay} {clock uncertainty}
  {clock reconvergence pessimism} {library setup time} {clock gating setup time} {max_delay}
  {data check setup time} {inter-clock uncertainty}
}

proc expanded {path_end} {
  set options {-format full_clock_expanded -digits 4}
  sta::parse_report_path_options report_checks options full 1
  sta::redirect_string_begin
  sta::report_path_end $path_end
  return [sta::redirect_string_end]
}

# Returns a dict: launch and capture clock points as {pin time}, the
# edge times, the first data pin, crpr and slack (ps).
proc read_path {path_end} {
  set text [expanded $path_end]
  set side launch
  set part header
  set found [dict create launch {} capture {} crpr 0.0 launch_edge "" capture_edge "" first_data "" slack ""]
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^-+$|^(Startpoint|Endpoint|Path Group|Path Type): |^\s+\(.*\)$|^\s+Delay\s+Time\s+Description$} $line]} continue
    if {[regexp {^\s+(-?[0-9.]+)\s+data arrival time$} $line]} {
      set side capture
      set part header
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+data required time$} $line]} {
      set side summary
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> value]} {
      dict set found slack $value
      continue
    }
    if {$side eq "summary" && [regexp {^\s+-?[0-9.]+\s+data (arrival|required) time$} $line]} continue
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s([ ^v])\s(.*)$} $line -> delay time mark description]} {
      error "unread report line '$line'"
    }
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
      dict set found ${side}_edge $time
      set part clock
      continue
    }
    if {$description eq "clock network delay (propagated)" || $description eq "clock network delay (ideal)"} {
      error "clock path not expanded: '$line'"
    }
    if {$description in $::known_steps} {
      if {$description eq "clock reconvergence pessimism"} { dict set found crpr $delay }
      if {$description ne "clock source latency"} { set part data }
      continue
    }
    if {![regexp {^(\S+) \((.+)\)$} $description -> name cell]} {
      error "unread report line '$line'"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "no pin $name"
    }
    if {$part eq "clock" && [sta::is_clock $pin]} {
      dict lappend found $side [list $name $time]
    } elseif {$side eq "launch"} {
      set part data
      if {[dict get $found first_data] eq ""} { dict set found first_data $name }
    } else {
      error "capture point after its clock: '$line'"
    }
  }
  if {[dict get $found slack] eq ""} {
    error "no slack in the report of [get_full_name [$path_end pin]]"
  }
  return $found
}

# Insertion is counted from the clock edge. The common part ends at
# the last pin that launch and capture clock paths share.
proc insertion {reading} {
  set launch [dict get $reading launch]
  set capture [dict get $reading capture]
  set launch_edge [dict get $reading launch_edge]
  set capture_edge [dict get $reading capture_edge]
  set figures [dict create launch 0.0 capture 0.0 launch_common 0.0 capture_common 0.0 common_pin -]
  if {$launch_edge eq "" || $capture_edge eq "" || ![llength $launch] || ![llength $capture]} {
    return $figures
  }
  dict set figures launch [expr {[lindex $launch end 1] - $launch_edge}]
  dict set figures capture [expr {[lindex $capture end 1] - $capture_edge}]
  set shared 0
  while {$shared < [llength $launch] && $shared < [llength $capture]
         && [lindex $launch $shared 0] eq [lindex $capture $shared 0]} {
    incr shared
  }
  if {$shared} {
    dict set figures launch_common [expr {[lindex $launch $shared-1 1] - $launch_edge}]
    dict set figures capture_common [expr {[lindex $capture $shared-1 1] - $capture_edge}]
    dict set figures common_pin [lindex $launch $shared-1 0]
  }
  return $figures
}

# The arguments that find one path again: its launch, first data pin
# and end edge.
proc selection {reading path_end} {
  set first [dict get $reading first_data]
  set first_pin [sta::find_pin $first]
  set end_edge [expr {[$path_end end_transition] in {^ rise} ? "-rise_to" : "-fall_to"}]
  set end_pin [$path_end pin]
  if {[$first_pin is_top_level_port]} {
    return [list -from $first_pin $end_edge $end_pin]
  }
  set launch [dict get $reading launch]
  if {![llength $launch]} {
    return [list -through $first_pin $end_edge $end_pin]
  }
  return [list -from [sta::find_pin [lindex $launch end 0]] -through $first_pin $end_edge $end_pin]
}

proc slack_of {arguments} {
  set found [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $found] != 1} {
    error "path {$arguments} not found again"
  }
  set path_end [lindex $found 0]
  list [ps [$path_end slack]] [lmap pin [[$path_end path] pins] { get_full_name $pin }]
}

# ==================================================================
# Worst paths with every derate
# ==================================================================

# A new search frees the path ends of the last one, so each class is
# read in full before its paths are found again one by one.
set_cmd_units -time ps
set rows {}
foreach {class arguments} $classes {
  # The count holds for each path group, so a class that spans groups
  # is cut back to its worst paths.
  set found [find_timing_paths {*}$arguments -path_delay max -group_path_count $path_count \
               -endpoint_path_count 1 -sort_by_slack]
  set found [lrange $found 0 [expr {$path_count - 1}]]
  puts "OCV class $class paths [llength $found]"
  if {![llength $found]} {
    error "class $class: no path"
  }
  set rank 0
  foreach path_end $found {
    incr rank
    set reading [read_path $path_end]
    lappend rows [dict merge [insertion $reading] [dict create class $class rank $rank \
      slack [ps [$path_end slack]] crpr [dict get $reading crpr] selection [selection $reading $path_end] \
      start [dict get $reading first_data] end [get_full_name [$path_end pin]]]]
  }
}

set checked {}
foreach row $rows {
  lassign [slack_of [dict get $row selection]] again route
  if {abs($again - [dict get $row slack]) > $tolerance} {
    error [format "%s: %.2f ps found again as %.2f ps" [dict get $row end] [dict get $row slack] $again]
  }
  lappend checked [dict set row route $route]
}
set rows $checked

# ==================================================================
# Same paths without derates
# ==================================================================

# First the clock paths lose their derates, then the data paths.
proc time_rows {key} {
  set changed 0
  set rows {}
  foreach row $::rows {
    lassign [slack_of [dict get $row selection]] slack route
    if {$route ne [dict get $row route]} { incr changed }
    lappend rows [dict set row $key $slack]
  }
  set ::rows $rows
  return $changed
}

unset_timing_derate
foreach derate $derates {
  if {"-clock" in $derate} continue
  if {"-data" ni $derate} { set derate [linsert $derate 0 -data] }
  set_timing_derate {*}$derate
}
puts "OCV rerouted_without_clock_derates [time_rows slack_clock_plain]"
unset_timing_derate
puts "OCV rerouted_without_derates [time_rows slack_plain]"

foreach derate $derates {
  set_timing_derate {*}$derate
}
set restored [ps [sta::worst_slack_cmd max]]
if {abs($restored - $worst) > $tolerance} {
  error [format "derates put back give %.2f ps, not %.2f ps" $restored $worst]
}

# ==================================================================
# Tables
# ==================================================================

# Shares are the slack regained (ps). The estimate takes 5% of the
# non-common insertion on each side. What the clock share holds
# beyond it is common insertion that CRPR did not return, as for an
# input or output delay placed against a register's clock pin.
proc short {name} {
  regsub {\$_[A-Z0-9_]+_(/[A-Z]+)$} $name {\1} name
  return $name
}

set columns {class rank slack crpr launch capture launch_common capture_common launch_noncommon
             capture_noncommon clock_share estimate uncredited data_share total_share start end}
set figures [lrange $columns 2 end-2]
set handle [open $report.tsv w]
puts $handle [join $columns \t]
set sums {}
set counts {}
set credited {0.0 0.0}
set uncredited {0.0 0.0}
set deviation 0.0
foreach row $rows {
  dict with row {
    set launch_noncommon [expr {$launch - $launch_common}]
    set capture_noncommon [expr {$capture - $capture_common}]
    set clock_share [expr {$slack_clock_plain - $slack}]
    set total_share [expr {$slack_plain - $slack}]
    set data_share [expr {$total_share - $clock_share}]
    set estimate [expr {0.05 / 1.05 * $launch_noncommon + 0.05 / 0.95 * $capture_noncommon}]
    set uncredited_common [expr {$clock_share - $estimate}]
  }
  set values [list $class $rank]
  foreach value [list $slack $crpr $launch $capture $launch_common $capture_common $launch_noncommon \
                   $capture_noncommon $clock_share $estimate $uncredited_common $data_share $total_share] {
    lappend values [format %.1f $value]
  }
  lappend values [short $start] [short $end]
  puts $handle [join $values \t]
  foreach column $figures value [lrange $values 2 end-2] {
    dict set sums $class $column [expr {[dict exists $sums $class $column] ? [dict get $sums $class $column] + $value : $value}]
  }
  dict incr counts $class

  # Cost of insertion, kept apart for paths with and without a CRPR
  # credit. Without one, the whole insertion counts.
  if {$crpr > 0} {
    lset credited 0 [expr {[lindex $credited 0] + $launch_noncommon + $capture_noncommon}]
    lset credited 1 [expr {[lindex $credited 1] + $clock_share}]
    set deviation [expr {max($deviation, abs($uncredited_common))}]
  } else {
    lset uncredited 0 [expr {[lindex $uncredited 0] + $launch + $capture}]
    lset uncredited 1 [expr {[lindex $uncredited 1] + $clock_share}]
  }
}
close $handle

set handle [open $report.means.tsv w]
puts $handle [join [concat class paths $figures] \t]
dict for {class sum} $sums {
  set count [dict get $counts $class]
  set values [list $class $count]
  foreach column $figures {
    lappend values [format %.1f [expr {[dict get $sum $column] / $count}]]
  }
  puts $handle [join $values \t]
  puts "OCV mean [join $values { }]"
}
close $handle

foreach kind {credited uncredited} {
  lassign [set $kind] insertion regained
  if {$insertion > 0} {
    puts [format "OCV cost_per_100ps_%s %.2f" $kind [expr {100.0 * $regained / $insertion}]]
  }
}
puts [format "OCV estimate_deviation_credited %.2f" $deviation]
puts "OCV paths [llength $rows]"
puts "OCV done 1"
