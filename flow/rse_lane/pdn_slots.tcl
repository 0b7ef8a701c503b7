# ------------------------------------------------------------------
# pdn_slots.tcl    extra M6 straps over the reduction slot channels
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
