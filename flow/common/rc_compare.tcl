# ------------------------------------------------------------------
# rc_compare.tcl    global-route RC estimate against extraction
# ------------------------------------------------------------------

foreach name {RC_DB RC_SDC RC_LIBS RC_SPEF RC_FILE RC_LAYERS RC_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "rc_compare: $name is not set"
  }
}
foreach path [concat $::env(RC_DB) $::env(RC_SDC) $::env(RC_LIBS) $::env(RC_SPEF) $::env(RC_FILE)] {
  if { ![file readable $path] } {
    error "rc_compare: cannot read $path"
  }
}
set out $::env(RC_OUT)
file mkdir $out

# ---- design ------------------------------------------------------
suppress_message STA 1212
foreach lib $::env(RC_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_DB)
set block [ord::get_db_block]

if { ![grt::have_routes] } {
  error "rc_compare: $::env(RC_DB) holds no global route"
}

# ---- layer RC under test -----------------------------------------
# The file is read twice, once by the tool and once here, so that
# each layer can be scaled from its own value.
source $::env(RC_FILE)
set handle [open $::env(RC_FILE)]
set text [read $handle]
close $handle
set layer_rc {}
foreach layer $::env(RC_LAYERS) {
  if { ![regexp "set_layer_rc\\s+-layer\\s+$layer\\s+-resistance\\s+(\\S+)\\s+-capacitance\\s+(\\S+)" \
          $text -> resistance capacitance] } {
    error "rc_compare: $::env(RC_FILE) sets no RC for $layer"
  }
  dict set layer_rc $layer [list $resistance $capacitance]
}

# ---- route lengths and clock nets --------------------------------
report_wire_length -net * -global_route -verbose -file $out/layers.txt

set handle [open $out/clock_nets.txt w]
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    puts $handle [$net getName]
  }
}
close $handle

# ---- estimate and slack ------------------------------------------
# The SDC's procedure places the port budgets at the clock tree's mean
# arrival, so the parasitics must be in place before it is read, as
# in sign-off.
estimate_parasitics -global_routing -spef_file $out/base.spef

set ::clock_tree_built 1
foreach sdc $::env(RC_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set handle [open $out/slack.txt w]
puts $handle "worst_setup_ps [format %.1f [sta::worst_slack -max]]"
puts $handle "tns_setup_ps [format %.1f [sta::total_negative_slack -max]]"
puts $handle "worst_hold_ps [format %.1f [sta::worst_slack -min]]"
close $handle
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_worst_slack -max
report_worst_slack -min

# ---- one layer at a time -----------------------------------------
# Doubling one layer's RC adds exactly that layer's share of every
# net's estimate, pin stubs included, which the fit then scales.
if { [info exists ::env(RC_SPLIT)] && $::env(RC_SPLIT) } {
  foreach layer $::env(RC_LAYERS) {
    source $::env(RC_FILE)
    lassign [dict get $layer_rc $layer] resistance capacitance
    set_layer_rc -layer $layer -resistance [expr {2 * $resistance}] -capacitance [expr {2 * $capacitance}]
    estimate_parasitics -global_routing -spef_file $out/$layer.spef
  }
  source $::env(RC_FILE)
}

# ---- comparison --------------------------------------------------
set split [expr {[info exists ::env(RC_SPLIT)] && $::env(RC_SPLIT) ? "--split" : ""}]
set command [list python3 [file dirname [info script]]/rc_fit.py \
  --ext $::env(RC_SPEF) --rc $::env(RC_FILE) --layers $::env(RC_LAYERS) --out $out {*}$split]
if { [catch { exec {*}$command >@ stdout 2>@ stderr } message] } {
  error "rc_compare: comparison failed: $message"
}
