# ------------------------------------------------------------------
# handoff_sdc.tcl    one mode's hand-off SDC at one corner
# ------------------------------------------------------------------

set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set source  $::env(HANDOFF_SDC_IN)
set target  $::env(HANDOFF_SDC_OUT)

# ---- design ------------------------------------------------------
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# ==================================================================
# Template
# ==================================================================

# The committed SDC places its port budgets through the sign-off
# tool's procedure. Here each call is swapped for reference_of below,
# which measures the registers at the same point of the SDC, as the
# procedure does.
set text [read [set file [open $source]]]
close $file

set source_lines [regexp -all -line {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $text]
regsub -all -line {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $text {} text
set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $text] {set clock}]]
set template [regsub -all {\[at_mean_arrival\s+(\w+)\]} $text {[reference_of \1]}]
if {$source_lines != 1 || [llength $clocks] == 0} {
  error "$source: expected one source of the procedure file and at least one at_mean_arrival, found $source_lines and [llength $clocks]"
}
foreach word {signoff at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[regexp -line "^\[^#\]*$word" $template line]} {
    error "$source: '[string trim $line]' is left after the procedure's calls are resolved"
  }
}

# ==================================================================
# Register clock arrival
# ==================================================================

# A register's arrival is midway between the earliest and the latest
# arrival of its active clock edge. Macros (SRAMs, lanes), clock gates
# and dividers are no sinks of the tree and are left out.
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# Clock latency of every path of one transition at the vertex, as
# {clock source_edge} to the earliest (min) or latest (max) value
proc latencies {vertex transition side} {
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set words [split [$path tag]]
    set mark [lsearch -regexp $words {^[v^]$}]
    if {$mark < 1 || ![string match "(clock*" [lindex $words $mark+1]]} continue
    set clock [lindex $words $mark-1]
    set edge [expr {[lindex $words $mark] eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    set key [list $clock $edge]
    if {[dict exists $found $key]} {
      set time [tcl::mathfunc::$side $time [dict get $found $key]]
    }
    dict set found $key $time
  }
  $paths finish
  return $found
}

# Midpoint of each clock at the vertex; with upright, only the paths
# whose clock edge is the same as the transition
proc midpoints {vertex transition upright} {
  set values {}
  foreach side {min max} {
    dict for {key time} [latencies $vertex $transition $side] {
      lassign $key clock edge
      if {!$upright || $edge eq $transition} {
        dict lappend values $clock $time
      }
    }
  }
  dict map {clock times} $values {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }
}

# ==================================================================
# Reference registers
# ==================================================================

# Each clock's reference is the register whose rising arrival lies
# nearest the mean, ties going to the first name. HANDOFF_OFFSET_PS
# aims off the mean, which only the self-test of the hand-off check
# uses.
set offset_ps [expr {[info exists ::env(HANDOFF_OFFSET_PS)] ? $::env(HANDOFF_OFFSET_PS) : 0}]
set references {}
set notes {}

proc reference_of {clock} {
  global macros offset_ps references notes mode corner
  foreach other [all_clocks] {
    if {![$other is_virtual]} {
      set_propagated_clock $other
    }
  }
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq ""} continue
    set times [midpoints $vertex $edge 0]
    if {[dict exists $times $clock]} {
      dict set sinks $pin [dict get $times $clock]
    }
  }
  if {![dict size $sinks]} {
    error "$clock reaches no register"
  }

  set mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
  set offset [sta::time_ui_sta $offset_ps]
  set ranked {}
  dict for {pin time} $sinks {
    set rising [midpoints [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set rise [dict get $rising $clock]
    lappend ranked [list [expr {abs($rise - $mean - $offset)}] [get_full_name $pin] $rise $pin]
  }
  if {![llength $ranked]} {
    error "$clock reaches every register inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name rise pin
  dict set references $clock $name
  lappend notes [format "# %-8s %-48s %8.1f ps  (mean of %d registers %8.1f ps)" $clock $name \
    [sta::time_sta_ui $rise] [dict size $sinks] [sta::time_sta_ui $mean]]
  puts [format "HANDOFF %s %s %s %s %.4f %.4f %d" $mode $corner $clock $name \
    [sta::time_sta_ui $mean] [sta::time_sta_ui $rise] [dict size $sinks]]
  list -clock $clock -reference_pin $pin
}

# ---- AXI clock gate in shift mode -----------------------------------
# Shift mode holds scan_enable at 1, which opens the AXI clock gate
# (ICGx1 under u_clock_reset). OpenSTA takes a gate whose SE is held at
# 1 for a constant and passes no clock edge through it, so a plain
# session of this SDC left the AXI registers without a clock and their
# 95 port paths (axi_*, irq) untimed, where sign-off times them:
# handoff-check read the worst shift hold at SS 2.9 ps off sign-off's,
# on axi_araddr[4]. The gate's SE pin is therefore freed from the case
# analysis here; the clock then passes as the open gate passes it.
set gate_lines ""
if {$mode eq "shift"} {
  set gates {}
  foreach cell [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"] {
    if {[string match {u_clock_reset[./]*} [get_full_name $cell]]} {
      lappend gates [get_full_name $cell]
    }
  }
  if {[llength $gates] != 1} {
    error "expected one ICGx1_ASAP7_75t_R under u_clock_reset, found [llength $gates]"
  }
  set gate_lines [join [list \
    "# The AXI clock gate is open in this mode. OpenSTA passes no clock" \
    "# edge through a gate whose SE is held at 1, and would leave the AXI" \
    "# registers without a clock, so the gate's SE pin is freed from the" \
    "# case analysis." \
    "set_logic_dc \[get_pins {[lindex $gates 0]/SE}\]"] \n]
}

file mkdir [file dirname $target]
set file [open $target.template w]
puts -nonewline $file $template
puts $file "\n$gate_lines"
close $file
source $target.template
file delete $target.template

# ==================================================================
# Hand-off SDC
# ==================================================================

set resolved $text
foreach clock $clocks {
  set pin [dict get $references $clock]
  set resolved [string map [list "\[at_mean_arrival $clock\]" \
    "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $resolved]
}

set file [open $target w]
puts $file "# Generated by flow/common/handoff_sdc.tcl from $source, mode $mode, corner $corner,"
puts $file "# run $::env(HANDOFF_RUN)."
puts $file "#"
puts $file "# Port budgets count from one register's clock pin a clock, the register"
puts $file "# whose arrival at this corner lies nearest the mean register arrival of the"
puts $file "# final layout. The SDC holds for this corner only."
puts $file "#"
foreach note $notes {
  puts $file $note
}
puts $file ""
puts -nonewline $file [string trimright $resolved]
puts $file "\n"
if {$gate_lines ne ""} {
  puts $file "$gate_lines\n"
}
puts $file "# =================================================================="
puts $file "# Analysis"
puts $file "# =================================================================="
puts $file ""
puts $file "# The references above hold with the routed clock tree only."
puts $file "set_propagated_clock \[all_clocks\]"
close $file
