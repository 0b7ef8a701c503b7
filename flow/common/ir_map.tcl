# ------------------------------------------------------------------
# ir_map.tcl    static IR drop of one level, node by node
# ------------------------------------------------------------------

# ---- design ------------------------------------------------------
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set out   $::env(IR_OUT)

# ---- layer resistance --------------------------------------------
# The final report takes M8 and M9 from the extraction rules at about
# 0.34 ohm a square, while sign-off's IR analysis reads 0.401 on M7 to
# M9. The map takes the higher of the two.
foreach layer {M7 M8 M9} {
  set metal [$tech findLayer $layer]
  if {[$metal getResistance] < 0.401} {
    $metal setResistance 0.401
  }
}

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0

proc microns {values} {
  lmap value $values { format %.4f [expr {$value / double($::dbu)}] }
}

# ---- instance power ----------------------------------------------
# No Liberty is read, so every watt comes from the table. An instance
# the table misses draws nothing rather than a default and is listed.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set unknown 0
set file [open $::env(IR_POWER)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name watts
  if {![dict exists $instances $name]} {
    incr unknown
    continue
  }
  psm::set_inst_power [dict get $instances $name] $scene $watts
  dict unset instances $name
}
close $file

set unpowered 0
set file [open $out/unpowered.txt w]
dict for {name inst} $instances {
  if {[[$inst getMaster] getName] eq $::env(IR_LANE_MASTER)} continue
  puts $file $name
  incr unpowered
}
close $file
puts "IR unknown $unknown"
puts "IR unpowered $unpowered"

# ---- supply pins -------------------------------------------------
set file [open $out/pins.tsv w]
foreach name {VDD VSS} {
  foreach term [[$block findNet $name] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        puts $file [join [list $name [[$box getTechLayer] getName] \
          {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] \t]
      }
    }
  }
}
close $file

# ==================================================================
# Lanes
# ==================================================================

# psm joins all supply pin shapes of a macro in one node, which would
# short a lane's M6 straps together and draw the lane's whole current
# at their middles. Each lane's supply terms are therefore cut off,
# its straps are drawn again as the top's own wires, and a tap cell on
# each of the lane's V5 vias draws the current that the lane's own
# analysis found in that via.
proc lane_point {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0      { list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] }
    MX      { list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}] }
    MY      { list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}] }
    R180    { list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}] }
    default { error "lane [$inst getName] is placed [$inst getOrient]" }
  }
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(IR_LANE_MASTER)} {
    lappend lanes $inst
  }
}

set file [open $out/lanes.tsv w]
foreach lane $lanes {
  set box [$lane getBBox]
  puts $file [join [list [$lane getName] [$lane getOrient] \
    {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] \t]
}
close $file

if {$::env(IR_TAPS) ne ""} {
  # ---- straps ----------------------------------------------------
  set master [[lindex $lanes 0] getMaster]
  if {[$master getOrigin] ne {0 0}} {
    error "$::env(IR_LANE_MASTER) has its origin at [$master getOrigin]"
  }
  set straps [dict create]
  set file [open $out/lane_pins.tsv w]
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        dict lappend straps [$term getName] [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts $file [join [list [$term getName] [[$box getTechLayer] getName] \
          {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] \t]
      }
    }
  }
  close $file

  foreach lane $lanes {
    foreach iterm [$lane getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        $iterm disconnect
      }
    }
    dict for {name boxes} $straps {
      set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        lassign [lane_point $lane $x0 $y0] ax ay
        lassign [lane_point $lane $x1 $y1] bx by
        odb::dbSBox_create $wire $layer [expr {min($ax, $bx)}] [expr {min($ay, $by)}] \
          [expr {max($ax, $bx)}] [expr {max($ay, $by)}] STRIPE
      }
    }
  }

  # ---- tap cells -------------------------------------------------
  # A square of the strap's width on the strap's layer, one per net.
  # They are read as LEF because the timer crashes on a master that
  # did not come through a reader.
  set lef [open $out/taps.lef w]
  puts $lef "VERSION 5.8 ;"
  dict for {name boxes} $straps {
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    set side [microns [expr {min($x1 - $x0, $y1 - $y0)}]]
    puts $lef "MACRO ir_tap_$name"
    puts $lef "  CLASS CORE ;"
    puts $lef "  ORIGIN 0 0 ;"
    puts $lef "  SIZE $side BY $side ;"
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE [expr {$name eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $lef "    PORT"
    puts $lef "      LAYER [$layer getName] ;"
    puts $lef "        RECT 0 0 $side $side ;"
    puts $lef "    END"
    puts $lef "  END $name"
    puts $lef "END ir_tap_$name"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef -library $out/taps.lef

  set tap_masters [dict create]
  foreach name [dict keys $straps] {
    set tap [[ord::get_db] findMaster ir_tap_$name]
    dict set tap_masters $name [list $tap [$tap getWidth]]
  }

  set count 0
  set file [open $::env(IR_TAPS)]
  set points [split [string trim [read $file]] \n]
  close $file
  set file [open $out/taps.tsv w]
  foreach lane $lanes {
    foreach point $points {
      lassign [split $point \t] name x y watts
      lassign [dict get $tap_masters $name] tap side
      lassign [lane_point $lane [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] px py
      set inst [odb::dbInst_create $block $tap ir_tap_$count]
      $inst setLocation [expr {$px - $side / 2}] [expr {$py - $side / 2}]
      $inst setPlacementStatus FIRM
      [$inst findITerm $name] connect [$block findNet $name]
      psm::set_inst_power $inst $scene $watts
      puts $file [join [list ir_tap_$count [$lane getName] $name $x $y {*}[microns [list $px $py]] $watts] \t]
      incr count
    }
  }
  close $file
  puts "IR taps $count"
}

# ==================================================================
# Feed points
# ==================================================================

# Without a feed file a net is fed over its own pins. With one, each
# point must lie on a strap of its net, because psm would otherwise
# move it to the nearest node without a word.
set feeds [dict create]
if {$::env(IR_FEED) ne ""} {
  set file [open $::env(IR_FEED)]
  set points [split [string trim [read $file]] \n]
  close $file
  foreach name {VDD VSS} {
    set off 0
    set voltage [expr {$name eq "VDD" ? $::env(IR_VOLTAGE) : 0}]
    set source [open $out/$name.vsrc w]
    set mesh [dict create]
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          dict lappend mesh [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach point $points {
      lassign [split $point \t] net layer x y size
      if {$net ne $name} continue
      puts $source "$x,$y,$size,$voltage"
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set on 0
      if {[dict exists $mesh $layer]} {
        foreach box [dict get $mesh $layer] {
          lassign $box x0 y0 x1 y1
          if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
            set on 1
            break
          }
        }
      }
      if {!$on} { incr off }
    }
    close $source
    dict set feeds $name $out/$name.vsrc
    puts "IR feed_off_$name $off"
  }
}

# ==================================================================
# Analysis
# ==================================================================

foreach name {VDD VSS} {
  set options [list -voltage_file $out/$name.voltage.csv]
  if {[dict exists $feeds $name]} {
    lappend options -vsrc [dict get $feeds $name]
  }
  if {$::env(IR_EM) eq "1"} {
    lappend options -enable_em -em_outfile $out/$name.em.csv
  }
  analyze_power_grid -net $name {*}$options
}
puts "IR done 1"
