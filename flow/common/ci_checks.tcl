# ------------------------------------------------------------------
# ci_checks.tcl    constraints, macros and supplies of a saved stage
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_DB)
set block    [ord::get_db_block]
set checks   $::env(CI_CHECKS)
set failures {}

# ---- constraints -------------------------------------------------
# OpenSTA only warns when a name in the SDC matches nothing, so the
# warnings are caught and count as failures.
if {"constraints" in $checks} {
  set sdc [file tail $::env(CI_SDC)]
  utl::teeStringBegin
  set refused [catch {read_sdc $::env(CI_SDC)} message]
  set text [utl::teeStringEnd]
  if {$refused} {
    lappend failures "$sdc stops: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {WARNING STA-\d+\].*(not found|no valid objects)} $line]} {
      lappend failures "unmatched in $sdc: $line"
    }
  }

  # OpenSTA passes no clock edge through an ICG whose SE is held at 1,
  # so in shift mode the flops behind clock gates, and the chain links
  # they launch, read as unconstrained. Sign-off times them, so a mode
  # named in CI_GATED_MODES leaves out that one part of check_setup.
  set parts {-verbose}
  if {[info exists ::env(CI_GATED_MODES)] && [file rootname $sdc] in $::env(CI_GATED_MODES)} {
    lappend parts -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
    utl::info FLW 963 "$sdc: unconstrained endpoints left to sign-off"
  }
  utl::redirectStringBegin
  check_setup {*}$parts
  set text [utl::redirectStringEnd]
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      lappend failures "check_setup with $sdc: [string trim $line]"
    }
  }
}

# ---- macros ------------------------------------------------------
if {"macros" in $checks} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni $::env(CI_MACRO_ORIENTS)} {
      lappend failures "macro $name stands in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    lappend failures "no macros found"
  }
}

# ---- supplies ----------------------------------------------------
if {"supplies" in $checks} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr open
        if {$open <= 5} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
      }
    }
  }
  if {$open > 5} {
    lappend failures "[expr {$open - 5}] more supply pins are not on a supply net"
  }
}

# ---- grid --------------------------------------------------------
# The grid's own check wants every placed cell on its rails, so it
# reads a stage whose cells are legal or not yet placed.
if {"grid" in $checks} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend failures "grid of [$net getName]: $message"
    }
  }
}

# ---- verdict -----------------------------------------------------
set subject "[file tail $::env(CI_DB)] ($checks)"
foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  utl::error FLW 961 "[llength $failures] CI checks failed on $subject"
}
utl::info FLW 962 "CI checks passed on $subject"
