# ------------------------------------------------------------------
# cts_post.tcl    lanes and top SRAMs onto the tree, then common hook
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ---- SRAMs onto the register tree ------------------------------------
# Where the tree builder splits the clock into a macro tree and a
# register tree on clk_regs, the leaf buffers carry that net's name,
# so each SRAM is looked up under it before the common hook runs.
set ::sram_clock_pins [lmap entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  if {[$block findNet ${net_name}_regs] ne "NULL"} {
    list $inst_name ${net_name}_regs
  } else {
    set entry
  }
}]

# ---- lane clock spine --------------------------------------------
# The four lane pins stand in one column on the west side. A BUFx16f
# halfway up the column drives one more at the middle of each pair of
# lanes, and each of those drives two lane pins. The spine starts at
# the clock port's buffer, beside the register tree's root.
# The view's clock tree path arcs are tables over the clock pin's
# transition (clock_slew_delay), so the insertion is read at the slew
# that the lane's pin sees, between or beyond the index points as the
# timer reads a table.
proc lane_table_value {text arc slew} {
  set pattern [string cat $arc {;.*?cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
  if {![regexp $pattern $text -> kind values]} {
    utl::error FLW 966 "cts_post: the lane view's clock pin has no $arc arc"
  }
  set values [split [string map {" " ""} $values] ,]
  if {$kind eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [string cat {lu_table_template\(} $kind {\) \{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    utl::error FLW 967 "cts_post: the lane view has no template $kind"
  }
  set index [split [string map {" " ""} $index] ,]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    utl::error FLW 968 "cts_post: the lane view's $arc table does not fit its template $kind"
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc lane_insertion {lib slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set header [string range $text 0 [string first {pin(} $text]]
  set chunk [string range $text [string first {pin("clk")} $text] end]
  set early [lane_table_value "$header$chunk" min_clock_tree_path $slew]
  set late  [lane_table_value "$header$chunk" max_clock_tree_path $slew]
  expr {($early + $late) / 2.0}
}

# Late rise arrival, empty for a pin that no clock reaches
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  sta::time_sta_ui [$path arrival]
}

proc spine_buffer {name input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The port's own driver (the SDC's BUFx4) would otherwise drive the
# wire to the register tree's root and the spine, so a BUFx16f at the
# port takes every load of its net.
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set x [expr {min(max([$port_box xCenter], [$core xMin]), [$core xMax] - round(2.0 * $dbu))}]
set y [expr {min(max([$port_box yCenter], [$core yMin]), [$core yMax] - round(1.0 * $dbu))}]
set port_loads [$port_net getITerms]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_port_buffer]
set root_net [odb::dbNet_create $block clock_port_net]
$root_net setSigType CLOCK
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $root_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus PLACED
set lanes {}
foreach entry $::lane_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lappend lanes [list $inst $x $y]
}
set lanes [lsort -integer -index 2 $lanes]
if {[llength $lanes] != 4} {
  utl::error FLW 961 "expected four lane clock pins, found [llength $lanes]"
}
set column [expr {[lindex $lanes 0 1] - round(3.0 * $dbu)}]
set middle [expr {([lindex $lanes 1 2] + [lindex $lanes 2 2]) / 2}]
set trunk [spine_buffer lane_clock_spine $root_net $column $middle]
foreach {pair first second} {south 0 1 north 2 3} {
  set y [expr {([lindex $lanes $first 2] + [lindex $lanes $second 2]) / 2}]
  set branch [spine_buffer lane_clock_spine_$pair $trunk $column $y]
  foreach index [list $first $second] {
    [[lindex $lanes $index 0] findITerm clk] connect $branch
  }
}

# ---- lane and top balance ----------------------------------------
# A lane's registers sit at its pin's arrival plus the midpoint of the
# view's early and late insertion. The spine and the register tree
# are compared at the slow corner, and the earlier side gets BUFx12
# stages at its root, which every register of that side shares.
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
report_worst_slack -max
set lane_lib $::env(LANE_LIB_SLOW)
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == rse_lane"] -filter "name == clk"]

proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "rse_lane" || [string match fakeram* $cell]} continue
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc lane_mean {pins lib} {
  set sum 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    set sum [expr {$sum + [late_arrival $pin] + [lane_insertion $lib $slew]}]
  }
  expr {$sum / [llength $pins]}
}

proc pin_names {iterms} {
  lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}
}

# ---- region balance ----------------------------------------------
# cts_pre.tcl gave the west column, each channel and the AXI gate a
# tree of their own. Each group's registers are found below its root,
# and BUFx12 stages ahead of the earlier groups' roots bring every
# group's mean to within half a stage of the latest group's mean as
# built, at SS.
proc clock_group {iterm roots gate} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {$name eq $gate} {
      return axi
    }
    if {[dict exists $roots $name]} {
      return [dict get $roots $name]
    }
    set iterm [$inst getFirstInput]
  }
  return ""
}

set roots [dict create]
set heads [dict create]
foreach {region name} $::clock_region_roots {
  dict set roots $name $region
  dict set heads $region [[$block findInst $name] findITerm A]
}
dict set heads axi [[$block findInst $::clock_gate_inst] findITerm CLK]
set members [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set group [clock_group $iterm $roots $::clock_gate_inst]
  if {$group eq ""} {
    utl::error FLW 964 "cts_post: [get_full_name $pin] is below no region root"
  }
  dict lappend members $group $pin
}

proc group_mean {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 965 "cts_post: no clock arrival at [llength $pins] registers of a region"
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

estimate_parasitics -placement
report_worst_slack -max
set latest ""
for {set round 0} {$round < 16} {incr round} {
  set means [dict create]
  dict for {group pins} $members {
    dict set means $group [group_mean $pins]
  }
  if {$latest eq ""} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "cts_post: region means at SS [dict map {group mean} $means {format %.1f $mean}]"
  set inserted 0
  dict for {group mean} $means {
    if {$mean >= $latest - 12.0} continue
    set head [dict get $heads $group]
    set inst [$head getInst]
    lassign [$head getAvgXY] found x y
    set name region_clock_delay_${group}_$round
    insert_buffer -load_pins [get_pins [$inst getName]/[[$head getMTerm] getName]] \
      -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    dict set heads $group [[[[$head getNet] getFirstOutput] getInst] findITerm A]
    incr inserted
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
  report_worst_slack -max
}

set spine_root [$block findInst lane_clock_spine]
set register_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] ne $spine_root && [$iterm isInputSignal]} {
    lappend register_loads $iterm
  }
}
set lane_loads [list [$spine_root findITerm A]]
set stages 0
while {$stages < 16} {
  report_worst_slack -max
  set top_mean [register_mean]
  set lane_mean [lane_mean $lane_pins $lane_lib]
  puts [format "cts_post: top registers %.1f ps, lane registers %.1f ps at SS" $top_mean $lane_mean]
  if {abs($top_mean - $lane_mean) <= 12.0} break
  if {$lane_mean < $top_mean} {
    set name lane_clock_delay_$stages
    set loads $lane_loads
  } else {
    set name register_clock_delay_$stages
    set loads $register_loads
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  insert_buffer -load_pins [pin_names $loads] -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  set delay [[[[[lindex $loads 0] getNet] getFirstOutput] getInst] findITerm A]
  if {$lane_mean < $top_mean} {
    set lane_loads [list $delay]
  } else {
    set register_loads [list $delay]
  }
  estimate_parasitics -placement
  incr stages
}

source $::env(COMMON_FLOW_DIR)/cts_post.tcl
