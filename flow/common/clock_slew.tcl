# ------------------------------------------------------------------
# clock_slew.tcl    slew at every clock-tree sink of a database
# ------------------------------------------------------------------

# ---- design ------------------------------------------------------
read_db $::env(SLEW_DB)
foreach library $::env(SLEW_LIBS) {
  read_liberty $library
}
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# ---- parasitics --------------------------------------------------
if {$::env(SLEW_SPEF) ne ""} {
  read_spef $::env(SLEW_SPEF)
} else {
  source $::env(SLEW_RC)
  estimate_parasitics -placement
}

# ---- sinks -------------------------------------------------------
# Register and macro clock pins, and the clock pins of clock gates.
set sinks [all_registers -clock_pins]
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[string match ICG* $cell]} {
    lappend sinks [get_pins -of_objects $inst -filter "name == CLK"]
  }
}

set file [open $::env(SLEW_REPORT) w]
set count 0
set unclocked 0
set seen {}
foreach pin $sinks {
  if {[dict exists $seen [get_full_name $pin]]} continue
  dict set seen [get_full_name $pin] 1
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
    continue
  }
  set worst 0
  foreach edge {slew_max_rise slew_max_fall} {
    set value [get_property $pin $edge]
    if {$value > $worst} { set worst $value }
  }
  puts $file "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] $worst"
  incr count
}
close $file
puts "SLEW sinks $count"
puts "SLEW unclocked $unclocked"
puts "SLEW done 1"
