# ------------------------------------------------------------------
# die.tcl    block size derived from the placed lane
# ------------------------------------------------------------------

# The block is sized before the floorplan exists, from the lane's
# placed abstract and the top's synthesized cells.
#
#   height      = 4 x lane height + 3 x channel + south and north margins
#   width       = 5/4 x height
#   west column = width - lane width - east margin
#
# Every lane origin sits on a common multiple of the routing pitches,
# 4.32 um north-south (rows, M4, M6) and 1.728 um east-west (sites,
# M3, M5, M7), so the lane's pins land on the top's tracks. The channel
# is the smallest one on that grid that holds a pass-through stage in
# its middle third and whose west column holds the top's cells at 55%
# density. It may not exceed 12 um.

namespace eval top_plan {
  variable grid_y    4.32
  variable grid_x    1.728
  variable margin    4.0
  variable channel_max 12.0
  variable density   0.55

  # Scan flops, port buffers and timing repair grow the synthesized
  # area by about a third on this block.
  variable growth    1.35

  proc up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
  }

  proc down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
  }

  proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
  }
}

# ==================================================================
# Lane and top areas
# ==================================================================

set top_plan::block [ord::get_db_block]
set by_name {}
foreach inst [$top_plan::block getInsts] {
  if {[[$inst getMaster] getName] eq "rse_lane"} {
    dict set by_name [$inst getName] $inst
  }
}
set top_plan::lanes [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
if {[llength $top_plan::lanes] != 4} {
  utl::error FLW 951 "expected four rse_lane instances, found [llength $top_plan::lanes]"
}
set lane_master [[lindex $top_plan::lanes 0] getMaster]
set top_plan::lane_width  [top_plan::microns [$lane_master getWidth]]
set top_plan::lane_height [top_plan::microns [$lane_master getHeight]]

set cell_area 0.0
set macro_area 0.0
set stage_area 0.0
foreach inst [$top_plan::block getInsts] {
  set master [$inst getMaster]
  set area [expr {[top_plan::microns [$master getWidth]] * [top_plan::microns [$master getHeight]]}]
  if {[string match {u_pass_stage0[./]*} [$inst getName]]} {
    set stage_area [expr {$stage_area + $area}]
  }
  if {[$master isBlock]} {
    if {[$master getName] ne "rse_lane"} {
      # Halo of the rows around each SRAM
      set area [expr {([top_plan::microns [$master getWidth]] + 2 * $::env(MACRO_ROWS_HALO_X)) *
                      ([top_plan::microns [$master getHeight]] + 2 * $::env(MACRO_ROWS_HALO_Y))}]
      set macro_area [expr {$macro_area + $area}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set column_area [expr {$cell_area * $top_plan::growth / $top_plan::density + $macro_area}]

# ==================================================================
# Channel, height and width
# ==================================================================

# A stage fills half its fence, and the fence is a third of the rows
# between the macro halos.
set stage_height [expr {$stage_area * $top_plan::growth / 0.5 / $top_plan::lane_width}]
set lane_pitch_min [expr {$top_plan::lane_height + 3 * $stage_height + 2 * $::env(MACRO_ROWS_HALO_Y)}]
set top_plan::lane_pitch [top_plan::up $lane_pitch_min $top_plan::grid_y]
while 1 {
  set top_plan::channel [expr {$top_plan::lane_pitch - $top_plan::lane_height}]
  if {$top_plan::channel > $top_plan::channel_max} {
    utl::error FLW 952 [format "no channel up to %.2f um holds a pass-through stage and a %.0f um2 west column" \
      $top_plan::channel_max $column_area]
  }
  set top_plan::south [top_plan::up $top_plan::margin $top_plan::grid_y]
  set lanes_top [expr {$top_plan::south + 3 * $top_plan::lane_pitch + $top_plan::lane_height}]
  set top_plan::height [top_plan::up [expr {$lanes_top + $top_plan::margin}] 1.08]
  set top_plan::width  [expr {1.25 * $top_plan::height}]
  set top_plan::lane_x [top_plan::down \
    [expr {$top_plan::width - $top_plan::margin - $top_plan::lane_width}] $top_plan::grid_x]
  set column_height [expr {$top_plan::height - 2 * $top_plan::margin}]
  if {$top_plan::lane_x * $column_height >= $column_area} break
  set top_plan::lane_pitch [expr {$top_plan::lane_pitch + $top_plan::grid_y}]
}
set top_plan::north [expr {$top_plan::height - $lanes_top}]
set top_plan::east  [expr {$top_plan::width - $top_plan::lane_x - $top_plan::lane_width}]

# Lane 0 is northmost, and all four share one orientation.
set top_plan::lane_y {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend top_plan::lane_y [expr {$top_plan::south + (3 - $lane) * $top_plan::lane_pitch}]
}

utl::info FLW 953 [format "lane %.3f x %.3f um, channel %.3f um, margins south %.3f north %.3f east %.3f um" \
  $top_plan::lane_width $top_plan::lane_height $top_plan::channel \
  $top_plan::south $top_plan::north $top_plan::east]
utl::info FLW 954 [format "block %.3f x %.3f um, west column %.3f um for %.0f um2 of cells and SRAMs" \
  $top_plan::width $top_plan::height $top_plan::lane_x $column_area]

# ==================================================================
# Die and core
# ==================================================================

# The core keeps one row pitch clear of the die edge for the pins.
set ::env(DIE_AREA)  [list 0 0 $top_plan::width $top_plan::height]
set ::env(CORE_AREA) [list 1.08 1.08 [expr {$top_plan::width - 1.08}] [expr {$top_plan::height - 1.08}]]
