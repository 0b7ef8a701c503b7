# ------------------------------------------------------------------
# report_timing.tcl    slack and worst paths of a saved stage
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set out $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_timing.rpt

# ---- summary -----------------------------------------------------
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ---- endpoints ---------------------------------------------------
# Failing endpoints fall into families by register or pin name with
# the bit indices taken out. Each family's worst path is printed
# stage by stage, so that each owner sees where the cycle goes.
utl::redirectStringBegin
report_checks -path_delay max -scenes slow -group_path_count 100000 -slack_max 0 -format end
set listing [utl::redirectStringEnd]

set families [dict create]
set failing 0
foreach line [split $listing "\n"] {
  if {![regexp {^(\S+) .* (-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} continue
  incr failing
  regsub -all {\\?\[[0-9]+\\?\]} $pin {[*]} family
  if {![dict exists $families $family]} {
    dict set families $family [list $pin $slack 0]
  }
  lassign [dict get $families $family] worst_pin worst count
  if {$slack < $worst} {
    set worst_pin $pin
    set worst $slack
  }
  dict set families $family [list $worst_pin $worst [incr count]]
}
set order [lsort -real -index 2 [lmap {family entry} $families { list $family {*}$entry }]]

set file [open $out w]
puts $file [format "%d failing endpoints at the slow corner in %d families" $failing [llength $order]]
puts $file [format "%9s %6s  %s" slack count family]
foreach entry $order {
  lassign $entry family pin slack count
  puts $file [format "%9.1f %6d  %s" $slack $count $family]
}
close $file
puts "$failing failing endpoints in [llength $order] families"

foreach entry [lrange $order 0 11] {
  set pin [lindex $entry 1]
  set object [sta::find_pin $pin]
  if {$object eq "NULL"} {
    set object [get_cells [file dirname $pin]]
  }
  report_checks -path_delay max -scenes slow -to $object -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout} -digits 1 >> $out
}
puts "worst paths in $out"
