# ------------------------------------------------------------------
# stitch.tcl    scan enable released, chains stitched, ports buffered
# ------------------------------------------------------------------

unset_dont_touch [get_nets [$::scan_enable_net getName]]
source $::env(COMMON_FLOW_DIR)/scan_stitch.tcl

# ---- port buffers ------------------------------------------------
# buffer_ports passes over the held scan enable, test_mode under case
# analysis and the top's scan inputs, which load nothing before the
# stitch. Each switching input gets its buffer here, ahead of
# repair_design, and the clock waits for its tree.

# The stitch edited the netlist through odb, so the resizer needs the
# parasitics estimated afresh before it inserts anything.
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] eq "clk"} continue
  set net   [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[$first getMaster] getName]]} continue

  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $dbu) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu) / double($dbu)}]
  set tag [string map {[ _ ] ""} [$bterm getName]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(SCAN_BUFFER_CELL) \
    -location [list $x $y] -buffer_name port_buffer_$tag -net_name port_net_$tag
  utl::info FLW 981 "port buffer on [$bterm getName]"
}
