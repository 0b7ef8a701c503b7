# ------------------------------------------------------------------
# tapcell.tcl    lane well taps and row ends
# ------------------------------------------------------------------

# Rows stop 4.32 um east and west of every SRAM, where its M4 pins
# escape, and 2.16 um north and south. Each row segment starts and
# ends on a tap, outside the macro's blockage. Within a row taps stand 50 um apart, and neighbouring rows are
# offset by 25 um, so no cell is more than 25 um from a tap along
# either of its wells, against the 30 um that the kit allows.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
