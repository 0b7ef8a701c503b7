# ------------------------------------------------------------------
# pdn.tcl    lane power grid from followpins to M6 pins
# ------------------------------------------------------------------

# ---- supplies ----------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- core grid ---------------------------------------------------
# M5 runs north-south and M6 east-west over the whole lane, SRAMs
# included. The M6 straps are the lane's supply pins, on which the top
# lands its M7 straps. M5 stays at 5.4 um because it is a main vertical
# routing layer. Rows that end beside an SRAM halo do not line up with
# that pitch, and pdn_slots.tcl adds the M5 segments they need.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---- SRAM grid ---------------------------------------------------
# The staging and parking SRAMs have their supply rails on M4 across
# the whole macro. The core grid's M5 straps cross them and take vias
# down onto every rail.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeram7_64x256} -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
