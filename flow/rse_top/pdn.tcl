# ------------------------------------------------------------------
# pdn.tcl    top power grid from the bumps to the lanes and rows
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ---- supplies ----------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Bump grid
# ==================================================================

# The bumps lie on a 50 um grid centred on the block, VDD where column
# plus row is even. M9 and M8 repeat every 10 um, which divides the
# bump pitch, so every 16 um pad covers two straps of each net.
set bump_pitch 50.0
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bump_x0 [expr {($die_width  - $bump_pitch * floor($die_width  / $bump_pitch - 1e-9)) / 2}]
set bump_y0 [expr {($die_height - $bump_pitch * floor($die_height / $bump_pitch - 1e-9)) / 2}]

# VDD straps run 2.5 um before each bump centre line, VSS 2.5 um after.
# Offsets count from the core edge to the first VDD strap's centre.
# Straps of 1.6 um left the top's own drop over lane 0 at 17.5 mV at
# 1.25 times peak, above its share, so they take the layers' widest
# wire of 2.0 um.
set mesh_pitch 10.0
set mesh_width 2.0
proc mesh_offset {bump_origin core_origin pitch width} {
  set centre [expr {$bump_origin - 2.5 - $core_origin}]
  return [expr {$centre - $pitch * floor(($centre - $width / 2) / $pitch)}]
}
set m9_offset [mesh_offset $bump_x0 [expr {[$core xMin] / double($dbu)}] $mesh_pitch $mesh_width]
set m8_offset [mesh_offset $bump_y0 [expr {[$core yMin] / double($dbu)}] $mesh_pitch $mesh_width]

# ==================================================================
# Core grid
# ==================================================================

define_pdn_grid -name top -voltage_domains CORE -pins M9

# ---- rows --------------------------------------------------------
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# ---- west column, channels and margins ---------------------------
# The lanes block M1 to M6, so these straps stop at every lane and
# serve only the top's own rows and its SRAMs.
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

# ---- over the lanes ----------------------------------------------
# M7 alternates VDD and VSS every half pitch and lands on the lanes'
# M6 supply pins. pins.tcl keeps the pass-through tracks between.
set m7_pitch $::env(TOP_M7_PITCH)
add_pdn_stripe -grid top -layer M7 -width $::env(TOP_M7_WIDTH) \
  -spacing [expr {$m7_pitch / 2 - $::env(TOP_M7_WIDTH)}] -pitch $m7_pitch \
  -offset $::env(TOP_M7_OFFSET) -starts_with POWER

# ---- bump meshes -------------------------------------------------
add_pdn_stripe -grid top -layer M8 -width $mesh_width \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $m9_offset \
  -starts_with POWER

# ---- vias --------------------------------------------------------
# Above M6 the default via arrays break the cut spacing rules, so each
# connection gets a cut pitch of its own. The V6 arrays take 0.34 um
# in x and 0.08 um in y, because the deck's V6.S.1-2-3 rule wants
# 45 nm between cuts where the default array leaves 34 nm.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ==================================================================
# Macro grids
# ==================================================================

set lane_cells {}
set ram_cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "rse_lane"} {
    lappend lane_cells [$master getName]
  } else {
    lappend ram_cells [$master getName]
  }
}

# ---- lanes -------------------------------------------------------
# Each crossing of a top M7 strap with a lane M6 supply pin gets vias.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells [lsort -unique $lane_cells]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# ---- SRAMs -------------------------------------------------------
# The SRAMs' rails run east-west on M4, and the core grid's M5 straps
# cross them.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells [lsort -unique $ram_cells] \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid rams -layers {M4 M5}
