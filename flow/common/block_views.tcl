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

# ---- input slew in the setup checks --------------------------------
# The view is written with an ideal edge at every input, since the
# driving cells are dropped, so its setup checks leave out what a slow
# edge at the pin costs inside the block. Flat timing read a lane input
# 25 ps worse than the top through the views, where a top delay cell
# drove 119 ps into the pin and the lane's first cell took 169 ps at
# that slew. Each input's setup check therefore becomes a table over
# the transition at the pin: the derated setup slack is taken with each
# transition of the index at every input, and each entry takes what the
# derates and that transition cost the worst path through the input.
# Hold stays at the ideal edge, where the path inside is fastest.
set slew_index {0 40 80 160 320}
set slewed [dict create]
foreach transition $slew_index {
  set_input_transition $transition [all_inputs -no_clocks]
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      dict set slewed [get_full_name $port] $edge $transition [get_property $port slack_max_$edge]
    }
  }
}
set_input_transition 0 [all_inputs -no_clocks]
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

# What the derates and each transition cost an input's setup check:
# the slack without derates at the ideal edge less the derated slack at
# that transition, never below zero. An input with no timed setup path
# keeps its check as written.
set slew_costs [dict create]
set slew_largest {0 none}
dict for {port edges} $slewed {
  foreach edge {rise fall} {
    set plain [dict get $nominal $port slack_max_$edge]
    set costs {}
    foreach transition $slew_index {
      set slack [dict get $edges $edge $transition]
      if {$slack eq "INF" || $plain eq "INF"} {
        set costs {}
        break
      }
      if {![string is double -strict $slack] || ![string is double -strict $plain]} {
        utl::error FLW 956 "views: setup slack of $port ($edge, $transition ps) reads '$slack' and '$plain'"
      }
      set cost [expr {max(0.0, $plain - $slack)}]
      lappend costs $cost
      if {$transition == [lindex $slew_index 0] && abs($cost - [dict get $shares $port slack_max_$edge]) > 0.01} {
        utl::error FLW 957 "views: $port ($edge) costs $cost ps at the ideal edge, and the derates' share reads\
          [dict get $shares $port slack_max_$edge]"
      }
    }
    if {[llength $costs] > 0} {
      dict set slew_costs $port $edge $costs
      set spread [expr {[lindex $costs end-1] - [lindex $costs 0]}]
      if {$spread > [lindex $slew_largest 0]} {
        set slew_largest [list $spread "$port $edge"]
      }
    }
  }
}
utl::info FLW 958 [format "views: %d inputs' setup checks take the transition at the pin; from 0 to %d ps it costs up to %.1f ps (%s)" \
  [dict size $slew_costs] [lindex $slew_index end-1] {*}$slew_largest]
if {[dict size $shares] == 0} {
  utl::error FLW 952 "views: no input has a timed path to a register"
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
# Each input's setup and hold constraints take their share of the
# derates and each pin the slew limit; a scalar setup check of an input
# with a timed path becomes a table over the transition at the pin
# (template input_slew_check). Only scalar or table constraints of
# setup and hold (and recovery and removal) checks are known here; any
# other check, or a setup table where the transition is to be added,
# stops the session.
proc amend_view {file shares slew_limit slew_costs slew_index} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set out {}
  set pin ""
  set type ""
  set group ""
  set slewed ""
  set amended 0
  set tables 0
  set template 0
  set index [join [lmap t $slew_index {format %.5f $t}] ", "]
  foreach line $lines {
    if {!$template && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      lappend out "${indent}lu_table_template(input_slew_check) \{"
      lappend out "${indent}  variable_1 : constrained_pin_transition;"
      lappend out "${indent}  index_1(\"$index\");"
      lappend out "${indent}\}"
      set template 1
    }
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      set type ""
      set group ""
    } elseif {[regexp {^\s*direction\s*:\s*(input|output|inout)\s*;} $line] && $pin ne ""} {
      lappend out $line
      regexp {^(\s*)} $line -> indent
      lappend out "${indent}max_transition : $slew_limit;"
      continue
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(([^)]*)\)} $line -> indent group kind]} {
      set slewed ""
      if {[string match setup_* $type] && [dict exists $slew_costs $pin $group]} {
        if {$kind ne "scalar"} {
          utl::error FLW 959 "views: the setup check of $pin ($group) is a table ($kind), to which amend_view cannot add the transition"
        }
        set slewed [dict get $slew_costs $pin $group]
        set line "${indent}${group}_constraint(input_slew_check) \{"
      }
    } elseif {$group ne "" && [regexp {^\s*\}} $line]} {
      set group ""
      set slewed ""
    } elseif {$group ne "" && $slewed ne "" && [regexp {^(\s*)values\("\s*([-+0-9.eE]+)\s*"\);} $line -> indent value]} {
      set line "${indent}values(\"[join [lmap cost $slewed {format %.5f [expr {$value + $cost}]}] {, }]\");"
      incr amended
      incr tables
    } elseif {$group ne "" && [regexp {^\s*(values\(|")} $line]} {
      switch -glob $type {
        setup_* - recovery_* { set side max }
        hold_* - removal_*   { set side min }
        default { utl::error FLW 954 "views: $pin has a $type check, which amend_view does not know" }
      }
      set share 0.0
      if {[dict exists $shares $pin slack_${side}_$group]} {
        set share [dict get $shares $pin slack_${side}_$group]
      }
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
  if {!$template} {
    utl::error FLW 960 "views: $file has no lu_table_template, ahead of which input_slew_check would go"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return [list $amended $tables]
}

lassign [amend_view $view $shares $slew_limit $slew_costs $slew_index] amended tables
set checks 0
dict for {port edges} $slew_costs {
  incr checks [dict size $edges]
}
if {$tables < $checks} {
  utl::error FLW 961 "views: $tables setup tables written for $checks timed input edges"
}
utl::info FLW 955 "views: $amended constraint lines of $view take the derates' share,\
  $tables setup checks a table over the transition at the pin, every pin a slew limit of $slew_limit"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
