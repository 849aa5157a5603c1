# Tessellator hold repair

# Repair hold with the kit's delay cells first, then with buffers
# A delay cell (HB1xp67 to HB4xp67) gives about three times a BUFx2's delay at FF for its area, but
# costs about twice as much at SS, so the first pass places them only where the path keeps
# DELAY_CELL_SETUP_MARGIN ps of setup slack after the cell: scan links, port inputs and most SRAM inputs.
# The second pass repairs the rest with buffers, as before. Both name their cells holdN.
set delay_cell_setup_margin 100
proc repair_hold {margin} {
  global delay_cell_setup_margin
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  if {![llength $delay_cells]} { utl::error FLW 70 "no delay cell in the libraries" }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -setup_margin $delay_cell_setup_margin
  set_dont_use $delay_cells
  stamp "hold repaired with delay cells"
  repair_timing -hold -hold_margin $margin
}
