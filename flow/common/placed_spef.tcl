# ------------------------------------------------------------------
# placed_spef.tcl    estimated SPEF of a placed database
# ------------------------------------------------------------------

# Each net is a star from its driver. A sink gets the wire resistance
# of its Manhattan distance, and the net's half-perimeter wire cap is
# shared over the sinks by distance. The per-um values are the
# platform's signal wire RC (kohm and fF). This stands in for
# extraction only until the levels are routed.

read_db $::env(SPEF_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ohms  3.23151E-02
set farad 1.73323E-01

# Database names carry their own escapes, which are dropped first.
proc spef_name {name} {
  return [regsub -all {([^A-Za-z0-9_])} [string map {\\ ""} $name] {\\\1}]
}

# Bus bits of ports and of macro pins keep their brackets unescaped.
proc port_name {name} {
  if {[regexp {^(.*)\[(\d+)\]$} [string map {\\ ""} $name] -> base bit]} {
    return "[spef_name $base]\[$bit\]"
  }
  return [spef_name $name]
}

set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] 1
}

set file [open $::env(SPEF_OUT) w]
puts $file "*SPEF \"IEEE 1481-1998\""
puts $file "*DESIGN \"[$block getName]\""
puts $file "*DATE \"estimated\""
puts $file "*VENDOR \"placed_spef.tcl\""
puts $file "*PROGRAM \"openroad\""
puts $file "*VERSION \"1\""
puts $file "*DESIGN_FLOW \"PIN_CAP NONE\""
puts $file "*DIVIDER /"
puts $file "*DELIMITER :"
puts $file "*BUS_DELIMITER \[ \]"
puts $file "*T_UNIT 1 PS"
puts $file "*C_UNIT 1 FF"
puts $file "*R_UNIT 1 KOHM"
puts $file "*L_UNIT 1 HENRY"
puts $file ""

set written 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue

  # ---- nodes ------------------------------------------------------
  set nodes {}
  set driver -1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set name "[spef_name [[$iterm getInst] getName]]:[port_name [[$iterm getMTerm] getName]]"
    set output [$iterm isOutputSignal]
    if {$output && $driver < 0} { set driver [llength $nodes] }
    lappend nodes [list "*I $name [expr {$output ? "O" : "I"}]" $name $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set name [port_name [$bterm getName]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {$input && $driver < 0} { set driver [llength $nodes] }
    lappend nodes [list "*P $name [expr {$input ? "I" : "O"}]" $name \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $nodes] < 2 || $driver < 0} continue

  # ---- wire -------------------------------------------------------
  lassign [lindex $nodes $driver] - source x0 y0
  set xs {}
  set ys {}
  set lengths {}
  foreach node $nodes {
    lappend xs [lindex $node 2]
    lappend ys [lindex $node 3]
    lappend lengths [expr {(abs([lindex $node 2] - $x0) + abs([lindex $node 3] - $y0)) / double($dbu)}]
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set total [expr {$hpwl * $farad}]
  set spread [expr {max([tcl::mathop::+ {*}$lengths], 1e-6)}]
  set net_name [expr {[dict exists $ports [$net getName]] ? [port_name [$net getName]] : [spef_name [$net getName]]}]

  puts $file "*D_NET $net_name [format %.6g $total]"
  puts $file "*CONN"
  foreach node $nodes { puts $file [lindex $node 0] }
  puts $file "*CAP"
  set index 0
  foreach node $nodes length $lengths {
    if {$length <= 0} continue
    puts $file "[incr index] [lindex $node 1] [format %.6g [expr {$total * $length / $spread}]]"
  }
  if {$index == 0} { puts $file "1 $source [format %.6g $total]" }
  puts $file "*RES"
  set index 0
  foreach node $nodes length $lengths {
    if {[lindex $node 1] eq $source} continue
    puts $file "[incr index] $source [lindex $node 1] [format %.6g [expr {max($length, 0.01) * $ohms}]]"
  }
  puts $file "*END"
  puts $file ""
  incr written
}
close $file
puts "placed_spef: $written nets written to $::env(SPEF_OUT)"
