# ------------------------------------------------------------------
# extract.tcl    SPEF of a routed database as sign-off reads it
# ------------------------------------------------------------------

# Extraction rewrites the wires and drops the router's patches, so it
# runs in a session of its own and writes no database.
read_db $::env(EXTRACT_DB)
set block [ord::get_db_block]

# ---- names -------------------------------------------------------
# The tree builder escapes the slashes in names it gives under a kept
# module, and a SPEF matches only one form. Sign-off and eco.tcl both
# use the plain one.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# ---- extraction --------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)

# Flat names keep the hierarchy's slashes, which a reader would take
# for the path divider. The divider is therefore given as "|", as in
# sign-off's own SPEF.
exec sed -i {1,20s/^\*DIVIDER \/$/*DIVIDER |/} $::env(EXTRACT_SPEF)
