# ------------------------------------------------------------------
# handoff_check.tcl    hand-off SDC against sign-off's port slack
# ------------------------------------------------------------------

# Runs in a plain OpenSTA session on the hand-off files alone. The
# sign-off facts file is read as data, for the figures to match.
set label "$::env(CHECK_MODE) $::env(CHECK_CORNER)"

proc fail {message} {
  puts "CHECK FAIL $::label: $message"
  exit 1
}

if {[catch {
  # ---- design ----------------------------------------------------
  foreach file $::env(CHECK_LIBS) {
    read_liberty $file
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
  read_sdc $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)

  # ---- session ---------------------------------------------------
  # The settings sign-off's timing session makes beside the SDC
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
} message]} {
  fail "the session stopped: $message"
}

# ==================================================================
# Port paths
# ==================================================================

# The worst path to every endpoint, kept where it starts or ends at a
# port, as sign-off lists them
proc port_worst {side} {
  set worst ""
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set start [get_property $end startpoint]
    if {![[$end pin] is_top_level_port] && ![$start is_top_level_port]} continue
    set slack [sta::time_sta_ui [$end slack]]
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  list $worst $count
}

# Worst port-path slack in ps and the paths counted, from sign-off's
# facts file of this mode and corner
proc signoff_worst {path side} {
  set ports {}
  set rows {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set words [split $line \t]
    switch [lindex $words 0] {
      port  { dict set ports [lindex $words 1] 1 }
      slack { if {[lindex $words 1] eq $side} { lappend rows $words } }
    }
  }
  close $file
  if {![dict size $ports] || ![llength $rows]} {
    fail "$path holds no port or no $side slack row"
  }
  set worst ""
  set count 0
  foreach words $rows {
    if {[llength $words] != 7 || ![string is double -strict [lindex $words 4]]} {
      fail "$path: unparsed slack row '[join $words { }]'"
    }
    lassign $words - - - at_port slack end start
    if {!$at_port && ![dict exists $ports $start]} continue
    set slack [expr {$slack * 1e3}]
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  list $worst $count
}

# ==================================================================
# Comparison
# ==================================================================

set tolerance 1.0
set failed 0
foreach side {max min} {
  lassign [port_worst $side] here here_count
  lassign [signoff_worst $::env(CHECK_SIGNOFF_FACTS) $side] there there_count
  if {$here eq "" || $there eq ""} {
    fail "no $side port path (hand-off $here_count, sign-off $there_count)"
  }
  set difference [expr {abs($here - $there)}]
  set verdict [expr {$difference <= $tolerance ? "ok" : "off"}]
  puts [format "CHECK %-4s %s %s worst port slack %9.2f ps, sign-off %9.2f ps, %d and %d paths, %s" \
    $::env(CHECK_MODE) $::env(CHECK_CORNER) $side $here $there $here_count $there_count $verdict]
  if {$verdict ne "ok"} {
    set failed 1
  }
}
if {$failed} {
  fail "worst port slack differs from sign-off's by more than $tolerance ps"
}
puts "CHECK PASS $label"
