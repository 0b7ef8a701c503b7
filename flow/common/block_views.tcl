# ------------------------------------------------------------------
# block_views.tcl    block abstract and one corner's Liberty
# ------------------------------------------------------------------

# One corner a session: with two loaded, write_timing_model gives the
# fast view the slow corner's clock-to-output, which hides hold at the
# next level.
set corner $::env(VIEW_CORNER)
set name   $::env(VIEW_NAME)

# ---- libraries ---------------------------------------------------
# VIEW_LIBS holds the platform's cell libraries of this corner, and
# VIEW_BLOCK_LIBS the same corner's views of hardened blocks inside.
# The SRAMs are found in the layout.
foreach file [concat $::env(VIEW_LIBS) $::env(VIEW_BLOCK_LIBS)] {
  read_liberty $file
}

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
foreach master [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]] {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
  }
}

# ---- constraints -------------------------------------------------
# The flow constraints leave the test controls free, so the view keeps
# the scan arcs too. A driving cell would be counted into every arc of
# the view, so set_driving_cell is dropped in this session.
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed block brings its extracted parasitics.
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# Once the block has its clock tree, the arcs must carry it, as the
# insertion delay of the view does. Before that the clock stays ideal.
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts source latency into the arcs.
set_clock_latency -source 0 [all_clocks]

# ---- view --------------------------------------------------------
# The view is written first, as the timer gives it. Written after the
# slack queries below, its clock to output arcs came out 13 ps longer
# at FF (27 ps at SS) than the lane's own timing of the same path with
# the SDC's 10 fF load (csr_busy: 336.8 ps), and 1 ps from it when
# written first.
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $view

# ---- on-chip variation in the checks ------------------------------
# write_timing_model leaves the SDC's derates out: the lane's views
# written from its SDC with and without them came out byte for byte
# the same. The next level derates a view's delay arcs as a cell's, the
# clock to output arcs among them, but its setup and hold checks hold
# the block's own clock and data paths to its registers, underated.
# Flat timing read lane 0's west-end ingress registers 16.6 ps worse in
# hold at FF than the top did through the view. Each input's checks
# therefore take what the derates cost the worst path through it, with
# this SDC's port delays, rise and fall apart: the slack without them
# less the slack with them.
proc port_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set slacks [get_full_name $port] $property [get_property $port $property]
    }
  }
  return $slacks
}
set derated [port_slacks]


# ---- transitions at the pins ----------------------------------------
# The view is written with an ideal edge at every pin, since the driving
# cells are dropped, so it leaves out what a slow edge costs inside the
# block. Flat timing read a lane input 25 ps worse in setup than the top
# through the views, where a top delay cell drove 119 ps into the pin
# and the lane's first cell took 169 ps at that slew; and the 28 ps edge
# that the top's tree gives the lane's clock pin at FF made every input's
# hold 5.6 ps worse than the view's. The checks and the clock to output
# arcs therefore become tables: over the clock pin's transition (index
# clock_index) and, for setup, over the data pin's (slew_index). Each
# entry is taken with those transitions at every pin of the block: the
# derated slack of each input's checks and of each output's paths.
set slew_index  {0 40 80 160 320}
set clock_index {0 25 50 100}
set data_ports  [all_inputs -no_clocks]
set data_names  [lmap port $data_ports {get_full_name $port}]
set clock_ports {}
foreach port [all_inputs] {
  if {[lsearch -exact $data_names [get_full_name $port]] < 0} {
    lappend clock_ports $port
  }
}
if {[llength $clock_ports] == 0} {
  utl::error FLW 962 "views: the block has no clock input"
}
set setup_at  [dict create]
set hold_at   [dict create]
set output_at [dict create]
foreach clock_transition $clock_index {
  set_input_transition $clock_transition $clock_ports
  foreach transition $slew_index {
    set_input_transition $transition $data_ports
    foreach port $data_ports {
      set pin [get_full_name $port]
      foreach edge {rise fall} {
        dict set setup_at $pin $edge $clock_transition $transition [get_property $port slack_max_$edge]
        if {$transition == 0} {
          dict set hold_at $pin $edge $clock_transition [get_property $port slack_min_$edge]
        }
      }
    }
    if {$transition == 0} {
      foreach port [all_outputs] {
        foreach edge {rise fall} {
          dict set output_at [get_full_name $port] $edge $clock_transition [get_property $port slack_max_$edge]
        }
      }
    }
  }
}
set_input_transition 0 $clock_ports
set_input_transition 0 $data_ports
unset_timing_derate
set nominal [port_slacks]

set shares [dict create]
set largest {0 none}
dict for {port figures} $derated {
  dict for {property slack} $figures {
    set plain [dict get $nominal $port $property]
    if {$slack eq "INF" || $plain eq "INF"} {
      continue
    }
    if {![string is double -strict $slack] || ![string is double -strict $plain]} {
      utl::error FLW 950 "views: slack of $port ($property) reads '$slack' and '$plain'"
    }
    set share [expr {max(0.0, $plain - $slack)}]
    dict set shares $port $property $share
    if {$share > [lindex $largest 0]} {
      set largest [list $share "$port $property"]
    }
  }
}
utl::info FLW 951 [format "views: derates cost %d inputs' checks up to %.1f ps (%s)" \
  [dict size $shares] {*}$largest]
if {[dict size $shares] == 0} {
  utl::error FLW 952 "views: no input has a timed path to a register"
}

proc slack_value {slack what} {
  if {![string is double -strict $slack]} {
    utl::error FLW 956 "views: $what reads '$slack'"
  }
  return $slack
}

# What the derates and the transitions cost an input's check: the slack
# without derates at ideal edges less the derated slack at those
# transitions, never below zero, so that no entry lies below the check
# as written. Setup takes a row a clock transition and a column a data
# transition, hold a value a clock transition at the ideal data edge,
# where the path inside is fastest. An input whose check has no timed
# path at some entry keeps that check as written.
set setup_costs [dict create]
set hold_costs  [dict create]
set setup_largest {0 none}
set hold_largest  {0 none}
dict for {port edges} $setup_at {
  foreach edge {rise fall} {
    set plain [dict get $nominal $port slack_max_$edge]
    set rows {}
    foreach clock_transition $clock_index {
      set row {}
      foreach transition $slew_index {
        set slack [dict get $edges $edge $clock_transition $transition]
        if {$slack eq "INF" || $plain eq "INF"} {
          set rows {}
          break
        }
        set cost [expr {max(0.0, [slack_value $plain "setup slack of $port ($edge)"] -
          [slack_value $slack "setup slack of $port ($edge) at $clock_transition/$transition ps"])}]
        lappend row $cost
      }
      if {[llength $row] < [llength $slew_index]} {
        set rows {}
        break
      }
      lappend rows $row
    }
    if {[llength $rows] == 0} {
      continue
    }
    set ideal [lindex $rows 0 0]
    if {abs($ideal - [dict get $shares $port slack_max_$edge]) > 0.01} {
      utl::error FLW 957 "views: $port ($edge) costs $ideal ps at ideal edges, and the derates' share reads\
        [dict get $shares $port slack_max_$edge]"
    }
    dict set setup_costs $port $edge $rows
    set spread [expr {[lindex $rows 0 end-1] - $ideal}]
    if {$spread > [lindex $setup_largest 0]} {
      set setup_largest [list $spread "$port $edge"]
    }
  }
}
dict for {port edges} $hold_at {
  foreach edge {rise fall} {
    set plain [dict get $nominal $port slack_min_$edge]
    set costs {}
    foreach clock_transition $clock_index {
      set slack [dict get $edges $edge $clock_transition]
      if {$slack eq "INF" || $plain eq "INF"} {
        set costs {}
        break
      }
      lappend costs [expr {max(0.0, [slack_value $plain "hold slack of $port ($edge)"] -
        [slack_value $slack "hold slack of $port ($edge) at $clock_transition ps"])}]
    }
    if {[llength $costs] == 0} {
      continue
    }
    dict set hold_costs $port $edge $costs
    set spread [expr {[lindex $costs 1] - [lindex $costs 0]}]
    if {$spread > [lindex $hold_largest 0]} {
      set hold_largest [list $spread "$port $edge"]
    }
  }
}

# What the clock pin's transition adds to each output's clock to output
# arcs: the derated slack of its paths at the ideal clock edge less that
# at each clock transition.
set output_delays [dict create]
set output_largest {0 none}
dict for {port edges} $output_at {
  foreach edge {rise fall} {
    set base [dict get $edges $edge 0]
    if {$base eq "INF"} {
      continue
    }
    set delays {}
    foreach clock_transition $clock_index {
      set slack [dict get $edges $edge $clock_transition]
      lappend delays [expr {[slack_value $base "output slack of $port ($edge)"] -
        [slack_value $slack "output slack of $port ($edge) at $clock_transition ps"]}]
    }
    dict set output_delays $port $edge $delays
    if {[lindex $delays 1] > [lindex $output_largest 0]} {
      set output_largest [list [lindex $delays 1] "$port $edge"]
    }
  }
}

# The clock tree path arcs of the clock pin take the largest and the
# smallest change of the inputs' hold slack, which the clock's latency
# inside sets.
set latency_min {}
set latency_max {}
foreach clock_transition $clock_index {
  set low ""
  set high ""
  dict for {port edges} $hold_at {
    foreach edge {rise fall} {
      set base [dict get $edges $edge 0]
      set slack [dict get $edges $edge $clock_transition]
      if {$base eq "INF" || $slack eq "INF"} {
        continue
      }
      set shift [expr {$base - $slack}]
      if {$low eq "" || $shift < $low} { set low $shift }
      if {$high eq "" || $shift > $high} { set high $shift }
    }
  }
  lappend latency_min $low
  lappend latency_max $high
}
utl::info FLW 958 [format "views: %d inputs' setup checks take both transitions, up to %.1f ps (%s) at %d ps at the pin;\
  %d inputs' hold checks the clock's, up to %.1f ps (%s) at %d ps; %d output edges up to %.1f ps (%s) at %d ps; latency %+.1f to %+.1f ps at %d ps" \
  [dict size $setup_costs] {*}$setup_largest [lindex $slew_index end-1] \
  [dict size $hold_costs] {*}$hold_largest [lindex $clock_index 1] \
  [dict size $output_delays] {*}$output_largest [lindex $clock_index 1] \
  [lindex $latency_min 1] [lindex $latency_max 1] [lindex $clock_index 1]]
if {[dict size $setup_costs] == 0 || [dict size $hold_costs] == 0} {
  utl::error FLW 963 "views: no input check took the transitions"
}

# ---- slew limit at the pins ----------------------------------------
# A view's pins carry no slew limit, so the next level checked none at
# them: the top drove one lane's scan input at 627 ps through a route
# across the block, which its repair and its checks passed and flat
# timing failed. Each pin takes the cell libraries' limit.
set slew_limit ""
foreach file $::env(VIEW_LIBS) {
  set text [expr {[string match *.gz $file] ? [exec zcat $file] : [exec cat $file]}]
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]} {
    utl::error FLW 953 "views: $file has no default_max_transition"
  }
  if {$slew_limit eq "" || $limit < $slew_limit} {
    set slew_limit $limit
  }
}


# ---- amended view --------------------------------------------------
# Each pin takes the slew limit. Each input's setup check becomes a
# table over the clock and the data pin's transitions (template
# input_slew_check), its hold check one over the clock's
# (clock_slew_check), each entry with what the derates and those
# transitions cost; each output's clock to output delay one over the
# clock's transition and the load (a template <load template>_clock a
# load template), and the clock pin's tree path arcs one over its
# transition (clock_slew_delay). A check with no timed path keeps its
# derates' share. Only scalar setup and hold checks, scalar tree path
# arcs and load-indexed output delays are known here; any other form
# of these stops the session.
proc index_text {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

proc amend_group {head body pin type} {
  upvar 1 setup_costs setup_costs hold_costs hold_costs output_delays output_delays
  upvar 1 latency_min latency_min latency_max latency_max shares shares
  upvar 1 clock_index clock_index slew_index slew_index load_templates load_templates
  upvar 1 amended amended tables tables written written
  regexp {^(\s*)(\w+)\(([^)]*)\)} $head -> indent group kind
  set scalar_value ""
  set values_line ""
  set index_line ""
  foreach line $body {
    if {[regexp {^\s*values\(\s*"\s*([-+0-9.eE]+)\s*"\s*\)\s*;} $line -> value]} {
      set scalar_value $value
    }
    if {[regexp {^\s*values\(} $line]} { set values_line $line }
    if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} { set index_line $index }
  }
  set edge [expr {[string match rise* $group] || [string match cell_rise $group] ? "rise" : "fall"}]
  set inner "$indent  "
  switch -glob -- "$group/$type" {
    rise_constraint/setup_* - fall_constraint/setup_* {
      if {[dict exists $setup_costs $pin $edge]} {
        if {$kind ne "scalar" || $scalar_value eq ""} {
          utl::error FLW 959 "views: the setup check of $pin ($edge) is not a scalar ($kind)"
        }
        set rows [lmap row [dict get $setup_costs $pin $edge] {
          index_text [lmap cost $row {expr {$scalar_value + $cost}}]
        }]
        incr tables
        dict set written setup $pin $edge 1
        return [list "$indent${group}(input_slew_check) \{" \
          "${inner}values(\"[join $rows {", "}]\");" "$indent\}"]
      }
    }
    rise_constraint/hold_* - fall_constraint/hold_* {
      if {[dict exists $hold_costs $pin $edge]} {
        if {$kind ne "scalar" || $scalar_value eq ""} {
          utl::error FLW 959 "views: the hold check of $pin ($edge) is not a scalar ($kind)"
        }
        set row [index_text [lmap cost [dict get $hold_costs $pin $edge] {expr {$scalar_value + $cost}}]]
        incr tables
        dict set written hold $pin $edge 1
        return [list "$indent${group}(clock_slew_check) \{" "${inner}values(\"$row\");" "$indent\}"]
      }
    }
    cell_rise/rising_edge - cell_fall/rising_edge - cell_rise/falling_edge - cell_fall/falling_edge {
      if {[dict exists $output_delays $pin $edge]} {
        if {![dict exists $load_templates $kind] || $index_line eq "" ||
            ![regexp {^\s*values\("([^"]*)"\)\s*;} $values_line -> loads_values]} {
          utl::error FLW 959 "views: the output delay of $pin ($edge) is not a load table ($kind)"
        }
        set base [split [string map {" " ""} $loads_values] ,]
        set rows [lmap delay [dict get $output_delays $pin $edge] {
          index_text [lmap value $base {expr {$value + $delay}}]
        }]
        incr tables
        dict set written output $pin $edge 1
        return [list "$indent${group}(${kind}_clock) \{" \
          "${inner}index_1(\"[index_text $clock_index]\");" "${inner}index_2(\"$index_line\");" \
          "${inner}values(\"[join $rows {", "}]\");" "$indent\}"]
      }
    }
    cell_rise/min_clock_tree_path - cell_fall/min_clock_tree_path -
    cell_rise/max_clock_tree_path - cell_fall/max_clock_tree_path {
      if {$kind ne "scalar" || $scalar_value eq ""} {
        utl::error FLW 959 "views: the tree path arc of $pin ($group) is not a scalar ($kind)"
      }
      set shifts [expr {[string match min_* $type] ? $latency_min : $latency_max}]
      incr tables
      return [list "$indent${group}(clock_slew_delay) \{" \
        "${inner}values(\"[index_text [lmap shift $shifts {expr {$scalar_value + $shift}}]]\");" "$indent\}"]
    }
  }
  # Any other constraint: the derates' share, as before.
  if {[regexp {^(rise|fall)_constraint$} $group]} {
    switch -glob $type {
      setup_* - recovery_* { set side max }
      hold_* - removal_*   { set side min }
      default { utl::error FLW 954 "views: $pin has a $type check, which amend_view does not know" }
    }
    set share 0.0
    if {[dict exists $shares $pin slack_${side}_$edge]} {
      set share [dict get $shares $pin slack_${side}_$edge]
    }
    set out [list $head]
    foreach line $body {
      if {[regexp {^\s*(values\(|")} $line]} {
        set fields [regexp -all -inline -indices {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $line]
        set prefix [string first "(" $line]
        foreach range [lreverse $fields] {
          lassign $range from to
          if {$from < $prefix && [string match "*values(*" $line]} {
            continue
          }
          set value [string range $line $from $to]
          set line [string replace $line $from $to [format %.5f [expr {$value + $share}]]]
        }
        incr amended
      }
      lappend out $line
    }
    return $out
  }
  return [concat [list $head] $body]
}

proc amend_view {file slew_limit} {
  upvar 1 setup_costs setup_costs hold_costs hold_costs output_delays output_delays
  upvar 1 latency_min latency_min latency_max latency_max shares shares
  upvar 1 clock_index clock_index slew_index slew_index
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  # The load templates, for their clock-indexed twins.
  set load_templates [dict create]
  set name ""
  foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> name]} {
    } elseif {$name ne "" && [regexp {^\s*variable_1\s*:\s*(\w+)\s*;} $line -> variable]} {
      if {$variable ne "total_output_net_capacitance"} { set name "" }
    } elseif {$name ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
      dict set load_templates $name $index
      set name ""
    }
  }
  set amended 0
  set tables 0
  set written [dict create setup {} hold {} output {}]
  set out {}
  set pin ""
  set type ""
  set template 0
  set head ""
  set body {}
  set depth 0
  foreach line $lines {
    if {$head ne ""} {
      if {[regexp {^\s*\}} $line]} {
        set out [concat $out [amend_group $head $body $pin $type]]
        set head ""
        set body {}
        continue
      }
      lappend body $line
      continue
    }
    if {!$template && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      lappend out "${indent}lu_table_template(input_slew_check) \{" \
        "${indent}  variable_1 : related_pin_transition;" \
        "${indent}  variable_2 : constrained_pin_transition;" \
        "${indent}  index_1(\"[index_text $clock_index]\");" \
        "${indent}  index_2(\"[index_text $slew_index]\");" "${indent}\}"
      lappend out "${indent}lu_table_template(clock_slew_check) \{" \
        "${indent}  variable_1 : related_pin_transition;" \
        "${indent}  index_1(\"[index_text $clock_index]\");" "${indent}\}"
      lappend out "${indent}lu_table_template(clock_slew_delay) \{" \
        "${indent}  variable_1 : input_net_transition;" \
        "${indent}  index_1(\"[index_text $clock_index]\");" "${indent}\}"
      dict for {name index} $load_templates {
        lappend out "${indent}lu_table_template(${name}_clock) \{" \
          "${indent}  variable_1 : input_net_transition;" \
          "${indent}  variable_2 : total_output_net_capacitance;" \
          "${indent}  index_1(\"[index_text $clock_index]\");" \
          "${indent}  index_2(\"$index\");" "${indent}\}"
      }
      set template 1
    }
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*direction\s*:\s*(input|output|inout)\s*;} $line] && $pin ne ""} {
      lappend out $line
      regexp {^(\s*)} $line -> indent
      lappend out "${indent}max_transition : $slew_limit;"
      continue
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {$pin ne "" && [regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line]} {
      set head $line
      set body {}
      continue
    }
    lappend out $line
  }
  if {!$template} {
    utl::error FLW 960 "views: $file has no lu_table_template, ahead of which the transition templates would go"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return [list $amended $tables $written]
}

lassign [amend_view $view $slew_limit] amended tables written
# Each costed edge should find its check or arc in the view. Those that
# don't (write_timing_model wrote no check for them, or an output's
# timed path starts at an input) are counted and named, and a view in
# which no input check took its table stops the session.
foreach {kind costs} [list setup $setup_costs hold $hold_costs output $output_delays] {
  set missing {}
  set found 0
  dict for {port edges} $costs {
    dict for {edge value} $edges {
      if {[dict exists $written $kind $port $edge]} {
        incr found
      } else {
        lappend missing "$port $edge"
      }
    }
  }
  utl::info FLW 964 [format "views: %d %s edges took their table, %d timed ones have none in the view%s" \
    $found $kind [llength $missing] [expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }] ...)" : ""}]]
  if {$kind ne "output" && $found == 0} {
    utl::error FLW 961 "views: no $kind check of the view took its table"
  }
}
utl::info FLW 955 "views: $amended constraint lines of $view take the derates' share, $tables checks and arcs\
  a table over the transitions, every pin a slew limit of $slew_limit"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
