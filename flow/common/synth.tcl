# ------------------------------------------------------------------
# synth.tcl    stock synthesis with the project's mapping script
# ------------------------------------------------------------------

# ABC's buffering is left out. Global placement strips those buffers
# anyway, and repair_design buffers from placed wires, so the mapped
# netlist holds only logic.
proc use_project_abc_script {name1 name2 op} {
  set index [lsearch -exact $::abc_args -script]
  if { $index >= 0 && [lindex $::abc_args $index+1] ne $::env(ABC_MAP_SCRIPT) } {
    set ::abc_args [lreplace $::abc_args $index+1 $index+1 $::env(ABC_MAP_SCRIPT)]
  }
}

trace add variable ::abc_args write use_project_abc_script

source $::env(SCRIPTS_DIR)/synth.tcl

if { [lsearch -exact $::abc_args $::env(ABC_MAP_SCRIPT)] < 0 } {
  error "synthesis did not map with $::env(ABC_MAP_SCRIPT)"
}
