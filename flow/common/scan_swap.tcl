# ------------------------------------------------------------------
# scan_swap.tcl    replace every flop by its scan twin
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_term [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_term eq "NULL"} {
  utl::error FLW 901 "scan enable port $::env(SCAN_ENABLE_PORT) not found"
}
set enable_net [$enable_term getNet]

# ---- scan twins --------------------------------------------------
# Each plain flop maps to the scan flop of its drive and flavour.
# The kit's Q-output flops have no twin, so the flow bars them and
# a remaining one stops the swap.
set twins {
  {^DFFHQNx([123])_ASAP7_75t_(\w+)$} SDFHx%s_ASAP7_75t_%s
  {^DFFLQNx([123])_ASAP7_75t_(\w+)$} SDFLx%s_ASAP7_75t_%s
}
set unswappable {^(DFF|DHL|DLL)}

# ---- collect -----------------------------------------------------
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set found 0
  foreach {pattern template} $twins {
    if {[regexp $pattern $name -> drive flavour]} {
      lappend plain [list $inst [format $template $drive $flavour]]
      set found 1
      break
    }
  }
  if {!$found && [regexp $unswappable $name]} {
    utl::error FLW 902 "[$inst getName] ($name) has no scan twin"
  }
}

# ---- swap --------------------------------------------------------
# The scan flop keeps the plain flop's name, nets and place. SI stays
# open until the chains are stitched after global placement.
set swapped 0
foreach entry $plain {
  lassign $entry inst twin
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    utl::error FLW 903 "scan flop $twin is not in the libraries"
  }

  set name   [$inst getName]
  set status [$inst getPlacementStatus]
  set place  [$inst getLocation]
  set orient [$inst getOrient]
  set nets   {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net

  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation {*}$place
    $scan setPlacementStatus $status
  }
  incr swapped
}

utl::info FLW 904 "scan swap: $swapped flops now scan flops on $::env(SCAN_ENABLE_PORT)"
