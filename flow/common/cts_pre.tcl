# ------------------------------------------------------------------
# cts_pre.tcl    clock wire model and SRAM clock pins off the tree
# ------------------------------------------------------------------

# The platform models clock wires at 51 ohm/um. The tree is routed on
# M5 and above, at 19 ohm/um.
set_wire_rc -clock -layer M5

# ---- SRAM clock pins ---------------------------------------------
# The tree builder puts SRAMs on a macro tree of their own, clocked
# well ahead of the registers that drive their inputs, which costs
# hold buffers. Their clock pins leave the tree here and join a leaf
# of the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match $::env(CTS_SRAM_MASTERS) [$master getName]] } {
    continue
  }
  set iterm [$inst findITerm $::env(CTS_SRAM_CLOCK_PIN)]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    error "[$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
