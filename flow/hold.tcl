# Tessellator hold repair

# Repair hold with the kit's delay cells first, then with buffers
# A delay cell (HB1xp67 to HB4xp67) gives about three times a BUFx2's delay at FF for its area, but
# costs about twice as much at SS, so the first pass places them only where the path keeps
# DELAY_CELL_SETUP_MARGIN ps of setup slack after the cell: scan links, port inputs and most SRAM inputs.
# The second pass repairs the rest with buffers, as before. Both name their cells holdN.
#
# The margin is judged before the cell's own output slew is known: an HB4xp67 that drives a gate of
# fanout 8 gave a 253 ps slew and broke setup into an SRAM data input by 21 ps. So setup is timed after
# the first pass, and each new delay cell whose output now misses setup becomes a BUFx2 of its threshold
# (the same pins), before the buffer pass repairs what hold that leaves.
#
# Each input port keeps its net to its own buffer: the port nets are held from repair here, at the clock
# tree and at global route alike, so no delay cell lands between a port and its buffer.
set delay_cell_setup_margin 100
proc repair_hold {margin} {
  global delay_cell_setup_margin
  set block [ord::get_db_block]
  set port_nets [lsort -unique [lmap bterm [$block getBTerms] { [$bterm getNet] getName }]]
  set_dont_touch [get_nets $port_nets]

  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  if {![llength $delay_cells]} { utl::error FLW 70 "no delay cell in the libraries" }
  set before {}
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} { dict set before [$inst getName] 1 }
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -setup_margin $delay_cell_setup_margin
  set_dont_use $delay_cells
  stamp "hold repaired with delay cells"

  # Put a buffer back where a new delay cell broke setup
  set added 0
  set swapped {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^HB[0-9]xp67_ASAP7_75t_(\w+)$} $master -> vt] || [dict exists $before [$inst getName]]} continue
    incr added
    # The property is in the constraints' units, ps; an unconstrained pin reads INF.
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {![string is double -strict $slack] || $slack >= 0} continue
    lappend swapped [list [$inst getName] $master $slack]
  }
  foreach item $swapped {
    lassign $item name master slack
    regexp {_ASAP7_75t_(\w+)$} $master -> vt
    replace_cell [get_cells $name] [get_lib_cells */BUFx2_ASAP7_75t_$vt]
    puts [format "delay cell %s (%s) misses setup by %.1f ps: now BUFx2_ASAP7_75t_%s" $name $master \
      [expr {-$slack}] $vt]
  }
  puts "Delay cells: $added added, [llength $swapped] turned into buffers where they broke setup"

  repair_timing -hold -hold_margin $margin
  unset_dont_touch [get_nets $port_nets]
}
