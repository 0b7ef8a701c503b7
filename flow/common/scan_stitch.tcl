# ------------------------------------------------------------------
# scan_stitch.tcl    stitch scan chains by clock group and location
# ------------------------------------------------------------------

namespace eval scan {
  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
  }

  proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # Removes ties and buffers left driving nothing, back along the net.
  proc sweep {net} {
    while {$net ne "NULL" && [llength [loads $net]] == 0 && [$net getBTermCount] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
      }
      set inst [$driver getInst]
      set next "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set next [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $next
    }
  }
}

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(SCAN_CHAINS)
set limit  $::env(SCAN_MAX_FLOPS)
set offset $::env(SCAN_FIRST_BIT)
set buffer [$db findMaster $::env(SCAN_BUFFER_CELL)]
set lockup [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set no_end [expr {[info exists ::env(SCAN_NO_END)] ? $::env(SCAN_NO_END) : {}}]
set core   [$block getCoreArea]
if {$lockup eq "NULL"} {
  utl::error FLW 916 "lockup latch $::env(SCAN_LOCKUP_CELL) not found"
}

# ---- flops -------------------------------------------------------
# Each flop belongs to the group of its clock net and edge. Chains take
# whole groups where they can, so that a chain changes clock branch
# only a few times, and a lockup latch sits at each change.
set flops {}
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} continue
  if {![$inst isPlaced]} {
    utl::error FLW 911 "scan flop [$inst getName] is not placed"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 917 "scan flop [$inst getName] has no clock"
  }
  lassign [scan::center [$inst getBBox]] x y
  # Falling-edge groups sort first, so that no bit races through a
  # falling-edge flop behind a rising-edge one in the same cycle.
  set key [list [expr {$edge eq "L" ? 0 : 1}] [$clock_net getName]]
  dict lappend groups $key [list $inst $x $y $clock_net]
  lappend flops $inst
}
set total [llength $flops]
set longest [expr {($total + $chains - 1) / $chains}]
# A chain above the limit is still stitched, so that the flow runs on
# and the layout check reports the shortfall against the target.
if {$longest > $limit} {
  utl::warn FLW 912 "$total scan flops make chains of $longest, above $limit"
}

# ---- ports -------------------------------------------------------
# Chains take pieces from south to north in the order of their scan
# inputs along the edge.
set ports {}
for {set k 0} {$k < $chains} {incr k} {
  set bit [expr {$offset + $k}]
  set in  [$block findBTerm "$::env(SCAN_IN_PORT)\[$bit\]"]
  set out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$bit\]"]
  if {$in eq "NULL" || $out eq "NULL"} {
    utl::error FLW 913 "scan port bit $bit not found"
  }
  lassign [scan::center [$in getBBox]] in_x in_y
  lassign [scan::center [$out getBBox]] out_x out_y
  lappend ports [list $in $out $in_x $in_y $out_x]
}
set ports [lsort -integer -index 3 $ports]

# ---- pieces ------------------------------------------------------
# A group longer than a chain is cut into bands from south to north.
# Pieces then fill the chains in order of their centre's height, and a
# piece that overflows a chain is cut by x.
set size [expr {$total / $chains}]
set pieces {}
foreach key [lsort [dict keys $groups]] {
  set members [lsort -integer -index 2 [lsort -integer -index 1 [dict get $groups $key]]]
  while {[llength $members] > 0} {
    set piece [lrange $members 0 [expr {$size - 1}]]
    set members [lrange $members $size end]
    set sum_y 0
    foreach entry $piece { incr sum_y [lindex $entry 2] }
    lappend pieces [list [lindex $key 0] [expr {$sum_y / [llength $piece]}] $piece]
  }
}
set pieces [lsort -integer -index 1 $pieces]
set pieces [lsort -integer -index 0 $pieces]

set chain_pieces {}
set queue $pieces
for {set k 0} {$k < $chains} {incr k} {
  set room [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
  set taken {}
  while {$room > 0} {
    set queue [lassign $queue piece]
    lassign $piece edge_rank centre members
    if {[llength $members] > $room} {
      set members [lsort -integer -index 1 $members]
      lappend taken [list $edge_rank [lrange $members 0 [expr {$room - 1}]]]
      set queue [linsert $queue 0 [list $edge_rank $centre [lrange $members $room end]]]
      set room 0
    } else {
      lappend taken [list $edge_rank $members]
      incr room -[llength $members]
    }
  }
  lappend chain_pieces $taken
}

set report {}
set lockups 0
for {set k 0} {$k < $chains} {incr k} {
  lassign [lindex $ports $k] in out in_x in_y out_x

  # Pieces follow each other by their centre along the sweep from the
  # input port toward the output port, and each piece is swept the
  # same way. Ports on one edge take each piece's south half on the way
  # out and its north half on the way back, so the chain ends beside
  # its output port.
  set width [$core dx]
  set folded [expr {abs($out_x - $in_x) <= $width / 2}]
  if {$folded} {
    set order [expr {$in_x < [$core xMin] + $width / 2 ? "-increasing" : "-decreasing"}]
    set back  [expr {$order eq "-increasing" ? "-decreasing" : "-increasing"}]
  } else {
    set order [expr {$out_x >= $in_x ? "-increasing" : "-decreasing"}]
  }
  set ranked {}
  foreach piece [lindex $chain_pieces $k] {
    lassign $piece edge_rank members
    set sum_x 0
    foreach entry $members { incr sum_x [lindex $entry 1] }
    lappend ranked [list $edge_rank [expr {$sum_x / [llength $members]}] \
                      [lsort -integer $order -index 1 $members]]
  }
  set ranked [lsort -integer $order -index 1 $ranked]
  set ranked [lsort -integer -index 0 $ranked]
  set band {}
  if {$folded} {
    set return_path {}
    foreach piece $ranked {
      set members [lsort -integer -index 2 [lindex $piece 2]]
      set half [expr {[llength $members] / 2}]
      set band [concat $band [lsort -integer $order -index 1 [lrange $members 0 [expr {$half - 1}]]]]
      set return_path [concat [lsort -integer $back -index 1 [lrange $members $half end]] $return_path]
    }
    set band [concat $band $return_path]
  } else {
    foreach piece $ranked {
      set band [concat $band [lindex $piece 2]]
    }
  }

  # A synchronizer's first stage may end neither a chain nor a piece
  # that a lockup latch follows, so such a flop trades places with the
  # nearest one before it on the same clock.
  set last [expr {[llength $band] - 1}]
  for {set end 0} {$end <= $last} {incr end} {
    if {$end < $last && [lindex $band $end 3] eq [lindex $band [expr {$end + 1}] 3]} continue
    foreach pattern $no_end {
      if {![string match $pattern [[lindex $band $end 0] getName]]} continue
      for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
        if {[lindex $band $i 3] ne [lindex $band $end 3]} break
        if {![string match $pattern [[lindex $band $i 0] getName]]} {
          set swap [lindex $band $i]
          lset band $i [lindex $band $end]
          lset band $end $swap
          break
        }
      }
      if {[string match $pattern [[lindex $band $end 0] getName]]} {
        utl::error FLW 919 "[[lindex $band $end 0] getName] ends a piece of chain $k"
      }
    }
  }

  # ---- stitch ----------------------------------------------------
  # An input buffer that buffer_ports put on the unloaded scan input
  # carries the chain's first link. Every later link runs from QN to
  # SI, so each stage inverts.
  set link [$in getNet]
  set port_loads [scan::loads $link]
  if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    set output [$port_buffer getFirstOutput]
    if {[string match BUF* [[$port_buffer getMaster] getName]] && $output ne "NULL"} {
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_in_net_$k"]
      }
      if {[llength [scan::loads [$output getNet]]] == 0} {
        set link [$output getNet]
      }
    }
  }

  # Where the clock net changes, a latch that is open while the
  # launching clock is low holds the bit for half a cycle, so the shift
  # path gains that much hold margin across the branches.
  set index 0
  set previous ""
  foreach entry $band {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      utl::error FLW 914 "[$inst getName]/SI is already connected"
    }
    if {$previous ne "" && [lindex $previous 3] ne [lindex $entry 3]} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${k}_$index"]
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect [lindex $previous 3]
      set link [odb::dbNet_create $block "scan_lockup_net_${k}_$index"]
      [$latch findITerm Q] connect $link
      $latch setLocation [lindex $previous 1] [lindex $previous 2]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    set previous $entry
    $si connect $link
    set qn [$inst findITerm QN]
    set link [$qn getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_link_${k}_$index"]
      $qn connect $link
    }
    lappend report [list $k $index [$inst getName] [expr {([llength $band] - 1 - $index) % 2}]]
    incr index
  }

  # The scan output was tied low in the RTL. Its port buffer, if any,
  # now takes the chain's last link, and the tie goes.
  set port_net [$out getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] getFirstInput]
    set old [$input getNet]
    $input disconnect
    $input connect $link
    scan::sweep $old
    set port_buffer [$driver getInst]
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      set others [scan::loads $port_net]
      $driver disconnect
      if {[llength $others] == 0} {
        odb::dbInst_destroy $tie
      } else {
        set moved [odb::dbNet_create $block "scan_tie_net_$k"]
        $driver connect $moved
        foreach iterm $others {
          $iterm disconnect
          $iterm connect $moved
        }
      }
    }
    set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
    [$port_buffer getFirstInput] connect $link
    [$port_buffer getFirstOutput] connect $port_net
  }

  # The buffer stands at the pin, so that the long route is the
  # chain's own net, which repair buffers, and not the port's.
  lassign [scan::center [$out getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$port_buffer getMaster] getHeight])}]
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  utl::info FLW 915 "scan chain $k: [llength $band] flops from [$in getName] to [$out getName]"
}

utl::info FLW 918 "$lockups lockup latches where chains change clock net"
global_connect

# ---- record ------------------------------------------------------
# Each line gives chain, position from scan_in, flop, and whether the
# flop's captured value reaches scan_out inverted.
set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file "# generated by flow/common/scan_stitch.tcl"
puts $file "# chain position flop inverted_at_scan_out"
foreach row $report {
  puts $file [join $row " "]
}
close $file
