# ------------------------------------------------------------------
# eco_round2.tcl    the lane's second ECO round, on a routed round
# ------------------------------------------------------------------

# The second round reads the first round's routed layout, whose route
# guides came back from its detailed route. Estimating repaired nets
# from those guides stopped repair_design with RSZ-0074 (a guide tree
# that reached 17 of a net's 18 pins), as it had stopped the top's
# second round. Its repairs are therefore estimated from placement,
# as the top's second round does (ECO_ESTIMATE in flow/rse_top/eco.tcl);
# every untouched net keeps its extracted parasitics.
#
# With placement estimates the repairs route no new net globally, so
# the incremental global route must start ahead of them, or it misses
# the nets they make (48 nets of the lane's second round came out
# without a guide, and the detailed route stopped; the top's second
# round starts it early for the same reason).
#
# eco.tcl makes both choices for the first round, which hashes that
# file, so they are made here: the estimator's source switch is given
# placement whatever eco.tcl asks for and starts the incremental route
# at once, and eco.tcl's own start of it, after the repairs, is then
# passed over. eco.tcl runs as it is.
set eco_round2_incremental 0
rename global_route eco_round2_global_route
proc global_route {args} {
  if {$args eq "-start_incremental" && $::eco_round2_incremental} {
    utl::info FLW 935 "ECO second round: incremental global route already started ahead of the repairs"
    return
  }
  eco_round2_global_route {*}$args
}
rename est::set_parasitics_src eco_round2_set_parasitics_src
proc est::set_parasitics_src {source} {
  utl::info FLW 934 "ECO second round: repairs estimated from placement, not $source"
  eco_round2_set_parasitics_src placement
  eco_round2_global_route -start_incremental
  set ::eco_round2_incremental 1
}
source [file join [file dirname [info script]] eco.tcl]
