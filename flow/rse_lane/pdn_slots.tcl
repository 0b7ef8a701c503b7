# ------------------------------------------------------------------
# pdn_slots.tcl    slot channel M6 straps and row-end M5 segments
# ------------------------------------------------------------------

# The slots switch most of the lane's power in narrow channels, so
# each channel gets a second VDD and VSS pair on M6 halfway between
# the grid's pairs, joined to every M5 strap of its net that it
# crosses. pdngen builds grids over whole domains only, which is why
# these segments are drawn here.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m5    [$tech findLayer M5]
set m6    [$tech findLayer M6]

set property [odb::dbStringProperty_find $block lane_slot_channels]
if {$property eq "NULL"} {
  utl::error FLW 951 "the floorplan left no slot channels"
}
set channels [$property getValue]

set added 0
foreach name {VDD VSS} {
  set net [$block findNet $name]

  # ---- grid as built ---------------------------------------------
  set rails {}
  set posts {}
  set via   ""
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set candidate [$sbox getBlockVia]
        if {$candidate ne "NULL" && $via eq ""} {
          if {[[$candidate getBottomLayer] getName] eq "M5" && [[$candidate getTopLayer] getName] eq "M6"} {
            set via $candidate
          }
        }
        continue
      }
      if {[$sbox getTechLayer] eq $m6} {
        lappend rails [list [$sbox yMin] [$sbox yMax]]
      } elseif {[$sbox getTechLayer] eq $m5} {
        lappend posts [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  if {$via eq "" || [llength $rails] < 2} {
    utl::error FLW 952 "no M6 grid with M5 vias on $name"
  }

  # ---- straps ----------------------------------------------------
  set rails [lsort -unique -integer -index 0 $rails]
  set pitch [expr {[lindex $rails 1 0] - [lindex $rails 0 0]}]
  set posts [lsort -unique -integer -index 0 $posts]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach rail [lrange $rails 0 end-1] {
    lassign $rail y0 y1
    set y0 [expr {$y0 + $pitch / 2}]
    set y1 [expr {$y1 + $pitch / 2}]
    foreach {x0 x1} $channels {
      odb::dbSBox_create $swire $m6 $x0 $y0 $x1 $y1 STRIPE
      foreach post $posts {
        lassign $post px0 px1
        if {$px0 >= $x0 && $px1 <= $x1} {
          odb::dbSBox_create $swire $via [expr {($px0 + $px1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        }
      }
      incr added
    }
  }
}
utl::info FLW 953 "$added M6 strap segments over the slot channels"

# ---- row ends ----------------------------------------------------
# Rows stop MACRO_ROWS_HALO_X short of every SRAM, and those ends do
# not line up with the 5.4 um M5 pitch, so a followpin there could run
# up to 5.3 um to its last via. Every row end that has no M5 strap of
# a net within 1.08 um gets a segment of that net just inside it, over
# the rows that end there, with vias down to each followpin and up to
# each M6 strap it crosses.
set dbu   [$block getDbUnitsPerMicron]
set width [expr {round(0.120 * $dbu)}]
set space [expr {round(0.072 * $dbu)}]
set reach [expr {round(1.080 * $dbu)}]
set inset [expr {round(0.054 * $dbu)}]
set step  [expr {round(0.024 * $dbu)}]

set ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ends [list west [$box xMin]] [list [$box yMin] [$box yMax]]
  dict lappend ends [list east [$box xMax]] [list [$box yMin] [$box yMax]]
}

# M5 shapes of both nets, as keep-outs for new segments
set keepout {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m5} {
        lappend keepout [list $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

set segments 0
foreach name {VDD VSS} {
  set net [$block findNet $name]

  # ---- grid as built ---------------------------------------------
  set rails   {}
  set bars    {}
  set stacks  [dict create]
  set via     ""
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set candidate [$sbox getBlockVia]
        if {$candidate eq "NULL"} { continue }
        set bottom [[$candidate getBottomLayer] getName]
        set top    [[$candidate getTopLayer] getName]
        if {$bottom eq "M5" && $top eq "M6"} {
          set via $candidate
        } elseif {$bottom in {M2 M3 M4} && $top in {M3 M4 M5}} {
          set center [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
          dict set stacks $center $bottom $candidate
        }
        continue
      }
      set layer [$sbox getTechLayer]
      if {$layer eq [$tech findLayer M2] && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } elseif {$layer eq $m6} {
        lappend bars [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set stack {}
  dict for {center vias} $stacks {
    if {[dict size $vias] == 3} {
      set stack [list [dict get $vias M2] [dict get $vias M3] [dict get $vias M4]]
      break
    }
  }
  if {$via eq "" || $stack eq ""} {
    utl::error FLW 954 "no M2 to M6 via stack on $name"
  }

  # ---- segments --------------------------------------------------
  set swire [odb::dbSWire_create $net ROUTED]
  dict for {end spans} $ends {
    lassign $end side x
    set spans [lsort -integer -index 0 $spans]
    set bands {}
    foreach span $spans {
      lassign $span y0 y1
      if {[llength $bands] && [lindex $bands end 1] >= $y0} {
        lset bands end 1 [expr {max([lindex $bands end 1], $y1)}]
      } else {
        lappend bands [list $y0 $y1]
      }
    }
    foreach band $bands {
      lassign $band y0 y1
      set inward [expr {$side eq "east" ? -1 : 1}]
      set near [expr {$x + $inward * $reach}]
      set covered 0
      foreach shape $keepout {
        lassign $shape owner kx0 ky0 kx1 ky1
        if {$owner ne $name || $ky0 > $y0 || $ky1 < $y1} { continue }
        if {min($kx0, $kx1) >= min($x, $near) && max($kx0, $kx1) <= max($x, $near)} { set covered 1 }
      }
      if {$covered} { continue }

      # Walk inward from the row end to the first place clear of every M5 shape.
      set sy0 [expr {$y0 - $width / 2}]
      set sy1 [expr {$y1 + $width / 2}]
      set edge [expr {$x + $inward * $inset}]
      while 1 {
        set sx0 [expr {min($edge, $edge + $inward * $width)}]
        set sx1 [expr {$sx0 + $width}]
        set clear 1
        foreach shape $keepout {
          lassign $shape owner kx0 ky0 kx1 ky1
          if {$ky1 + $space <= $sy0 || $ky0 - $space >= $sy1} { continue }
          if {$kx1 + $space > $sx0 && $kx0 - $space < $sx1} { set clear 0; break }
        }
        if {$clear} { break }
        set edge [expr {$edge + $inward * $step}]
        if {abs($edge - $x) > $reach} {
          utl::error FLW 955 "no room for a $name segment at row end $x"
        }
      }

      odb::dbSBox_create $swire $m5 $sx0 $sy0 $sx1 $sy1 STRIPE
      lappend keepout [list $name $sx0 $sy0 $sx1 $sy1]
      set cx [expr {($sx0 + $sx1) / 2}]
      foreach rail $rails {
        lassign $rail rx0 ry0 rx1 ry1
        set cy [expr {($ry0 + $ry1) / 2}]
        if {$rx0 <= $sx0 && $rx1 >= $sx1 && $cy >= $y0 && $cy <= $y1} {
          foreach cut $stack { odb::dbSBox_create $swire $cut $cx $cy STRIPE }
        }
      }
      foreach bar $bars {
        lassign $bar bx0 by0 bx1 by1
        if {$bx0 <= $sx0 && $bx1 >= $sx1 && $by0 >= $sy0 && $by1 <= $sy1} {
          odb::dbSBox_create $swire $via $cx [expr {($by0 + $by1) / 2}] STRIPE
        }
      }
      incr segments
    }
  }
}
utl::info FLW 956 "$segments M5 segments at row ends"
