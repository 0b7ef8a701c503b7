# ------------------------------------------------------------------
# fences.tcl    scan swap, then pass-through stage fences
# ------------------------------------------------------------------

# The swap recreates every flop, which would drop it from any group,
# so it runs before the fences are filled.
source $::env(COMMON_FLOW_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Pass-through stages
# ==================================================================

# Stage 0 sits in the channel between lanes 0 and 1, stage 1 between
# lanes 2 and 3, each under the M7 tracks of its bits. The fence takes
# the channel's middle third, so that the rows on either side keep
# room for the clock and hold buffers, which join no group.
foreach {stage north south} {0 u_lane0 u_lane1 1 u_lane2 u_lane3} {
  set upper [[$block findInst $north] getBBox]
  set lower [[$block findInst $south] getBBox]
  set row   [expr {round(0.27 * $dbu)}]
  set free  [expr {[$upper yMin] - [$lower yMax]}]
  set third [expr {($free / 3 / $row) * $row}]
  set y0    [expr {[$lower yMax] + (($free - $third) / 2 / $row) * $row}]

  # The inverter behind each flop's QN drives the bit's wire to the
  # next stage, so it stays beside its flop.
  set members {}
  foreach inst [$block getInsts] {
    if {![string match "u_pass_stage$stage\[./\]*" [$inst getName]]} continue
    lappend members $inst
    set loads [[[$inst findITerm QN] getNet] getITerms]
    if {[llength $loads] == 2} {
      foreach iterm $loads {
        set load [$iterm getInst]
        if {$load ne $inst && [string match INV* [[$load getMaster] getName]]} { lappend members $load }
      }
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 971 "no cells of u_pass_stage$stage"
  }

  set region [odb::dbRegion_create $block "pass_stage$stage"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$upper xMin] $y0 [$upper xMax] [expr {$y0 + $third}]
  set group [odb::dbGroup_create $region "pass_stage$stage"]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 972 [format "u_pass_stage%d: %d cells fenced in %.2f um of its channel" \
    $stage [llength $members] [expr {$third / double($dbu)}]]
}
