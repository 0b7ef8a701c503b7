# ------------------------------------------------------------------
# floorplan.tcl    lane macros and keep-outs along the flit path
# ------------------------------------------------------------------

# ==================================================================
# core size
# ==================================================================
# Synthesis of the complete lane gave 50,925 cells, 11,419 of them
# flops, with 7,363 um2 of standard cells. The SRAMs take 4,445 um2
# by their LEF outlines (eight 16.72 x 21.60 and one 33.25 x 46.80).
# At the 53% starting utilization the core holds 11,808 / 0.53 =
# 22,279 um2.
#
# At 5:1, east-west, the height is sqrt(22,279 / 5) = 66.8 um. The
# SRAMs' M4 pins stand on the M4 tracks only at a macro origin on a
# multiple of 2.16 um, so the core runs from y = 2.16 to y = 69.12,
# 66.96 um or 248 rows, with bank A flush north and bank B flush
# south. The width is then 22,279 / 66.96 = 332.72 um, or 6,162
# sites of 0.054 um: 332.748 x 66.96 um (4.97:1) at 53.0%. The die
# keeps 1.08 um east and west and 2.16 um north and south for the
# pins and the grid's ends. CORE_AREA and DIE_AREA in config.mk carry
# these figures.

# ==================================================================
# plan
# ==================================================================
# West to east: ingress, fill, tracker and decode logic, the parking
# SRAM with its pins facing that logic, then four staging columns.
# Column j holds bank A's SRAM j in the north and bank B's in the
# south, both mirrored so their pins face east into channel j. That
# channel takes the column's bank select and slots 2j and 2j+1, which
# add data bits 64j+63 to 64j. Channel 3 runs on into the egress at
# the east end.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set height  [expr {$core_y1 - $core_y0}]

# Rows stop keep_x east and west of each SRAM and keep_y north and
# south of it, as MACRO_ROWS_HALO_X and _Y tell the tap step.
set site       0.054
set keep_x     $::env(MACRO_ROWS_HALO_X)
set keep_y     $::env(MACRO_ROWS_HALO_Y)
set min_width  8.0

# ---- macros by role ----------------------------------------------
set parking {}
set staging [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeram7_64x256"} {
    lappend parking $inst
  } elseif {$master eq "fakeram7_128x64"} {
    if {![regexp {g_bank\[(\d)\]\.g_sram\[(\d)\]} $name -> bank word]} {
      utl::error FLW 941 "staging SRAM $name has no bank and word in its name"
    }
    dict set staging $bank,$word $inst
  }
}
if {[llength $parking] != 1 || [dict size $staging] != 8} {
  utl::error FLW 942 "expected one parking and eight staging SRAMs"
}
set parking [lindex $parking 0]

set parking_w [expr {[[$parking getMaster] getWidth] / double($dbu)}]
set parking_h [expr {[[$parking getMaster] getHeight] / double($dbu)}]
set column_w  [expr {[[[dict get $staging 0,0] getMaster] getWidth] / double($dbu)}]
set sram_h    [expr {[[[dict get $staging 0,0] getMaster] getHeight] / double($dbu)}]

# ---- logic by region ---------------------------------------------
# Slot k belongs to channel k/2. The egress joins channel 3, and all
# other logic is the west's.
set area [dict create west 0.0 0 0.0 1 0.0 2 0.0 3 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [string map {\\ ""} [$inst getName]]
  set cell [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[regexp {^u_reduce/g_slot\[(\d+)\]} $name -> slot]} {
    dict set area [expr {$slot / 2}] [expr {[dict get $area [expr {$slot / 2}]] + $cell}]
  } elseif {[string match u_egress/* $name]} {
    dict set area 3 [expr {[dict get $area 3] + $cell}]
  } else {
    dict set area west [expr {[dict get $area west] + $cell}]
  }
}

# ---- widths ------------------------------------------------------
# Each region gets row width for the same cell density. The rows
# above and below the parking SRAM count toward the west, and those
# between a column's two SRAMs toward its channel. The keep-outs are
# fixed: west of the parking SRAM, between it and column 0, and on
# both sides of every other column.
set logic 0.0
dict for {region value} $area { set logic [expr {$logic + $value}] }
set fixed [expr {$parking_w + 4 * $column_w + 9 * $keep_x}]
set parking_rows [expr {($parking_w + 2 * $keep_x) * ($height - $parking_h - 2 * $keep_y)}]
set column_rows  [expr {($column_w + 2 * $keep_x) * ($height - 2 * $sram_h - 2 * $keep_y)}]
set free [expr {($core_x1 - $core_x0 - $fixed) * $height + $parking_rows + 4 * $column_rows}]
set density [expr {$logic / $free}]

set raw [dict create]
dict set raw west [expr {max($min_width, ([dict get $area west] / $density - $parking_rows) / $height)}]
foreach j {0 1 2 3} {
  dict set raw $j [expr {max($min_width, ([dict get $area $j] / $density - $column_rows) / $height)}]
}
set total 0.0
dict for {region value} $raw { set total [expr {$total + $value}] }
set scale [expr {($core_x1 - $core_x0 - $fixed) / $total}]

set width [dict create]
dict for {region value} $raw {
  dict set width $region [expr {round($value * $scale / $site) * $site}]
}
utl::info FLW 945 [format "cells fill %.0f of %.0f um2 of rows, %.1f%%" $logic $free [expr {100 * $density}]]

# ---- placement ---------------------------------------------------
# Bank A is g_bank[0] and goes north, bank B south. Origins sit on
# the site grid in x and on a multiple of 2.16 um in y, where the
# SRAMs' M4 pins meet the M4 tracks.
proc lane_place_macro {inst x y orient} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set site  [[lindex [$block getRows] 0] getSite]
  set step  [$site getWidth]
  set x0    [[$block getCoreArea] xMin]
  set x     [expr {$x0 + round(($x * $dbu - $x0) / $step) * $step}]
  $inst setOrient $orient
  $inst setLocation $x [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  return [expr {$x / double($dbu)}]
}

set pitch_y 2.16
set x [expr {$core_x0 + [dict get $width west] + $keep_x}]
set parking_y [expr {$core_y0 + round(($height - $parking_h) / 2 / $pitch_y) * $pitch_y}]
set x [lane_place_macro $parking $x $parking_y R0]
utl::info FLW 943 [format "parking SRAM at x %.2f, west logic %.2f um wide" $x [dict get $width west]]

set x [expr {$x + $parking_w + $keep_x}]
set channels {}
foreach j {0 1 2 3} {
  set x [lane_place_macro [dict get $staging 0,$j] $x [expr {$core_y1 - $sram_h}] MY]
  lane_place_macro [dict get $staging 1,$j] $x $core_y0 MY
  set channel_x0 [expr {$x + $column_w}]
  set x [expr {$channel_x0 + [dict get $width $j] + 2 * $keep_x}]
  lappend channels [list $channel_x0 $x]
  utl::info FLW 944 [format "column %d at x %.2f, channel %d with %.2f um of rows for %.0f um2 of cells" \
    $j [expr {$channel_x0 - $column_w}] $j [dict get $width $j] [dict get $area $j]]
}

# The last channel ends where the egress takes over, after the width
# of an average channel.
set mean 0.0
foreach j {0 1 2} { set mean [expr {$mean + [dict get $width $j] / 3.0}] }
lset channels 3 1 [expr {[lindex $channels 3 0] + $mean}]

# ---- keep-outs ---------------------------------------------------
# The rows' gaps around each SRAM are also hard blockages, so that
# no repair buffer lands where the M4 pins escape.
foreach inst [concat $parking [dict values $staging]] {
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - round($keep_x * $dbu))}]
  set y0 [expr {max([$core yMin], [$box yMin] - round($keep_y * $dbu))}]
  set x1 [expr {min([$core xMax], [$box xMax] + round($keep_x * $dbu))}]
  set y1 [expr {min([$core yMax], [$box yMax] + round($keep_y * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# The power grid thickens M6 over the slot channels, which it finds
# here.
set record {}
foreach channel $channels {
  lappend record [expr {round([lindex $channel 0] * $dbu)}] [expr {round([lindex $channel 1] * $dbu)}]
}
odb::dbStringProperty_create $block lane_slot_channels $record
