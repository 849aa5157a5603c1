# Tessellator global route

set corners {slow fast}
source flow/setup.tcl
source flow/hold.tcl
open_design $build/4_cts.odb
set_layers
stamp "global route start"

# Read the constraints against the built tree
set ::clock_tree_built 1
read_constraints
free_mode_pins
set_max_fanout 24 [current_design]
set_dont_use $dont_use

# Buffer the inputs that repair left bare
# Repair removes the buffer of test_mode, which the flow holds low, and every port needs one, so the new
# buffer is kept from further repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk apb_clk}} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set name [string map {[ _ ] _} [$bterm getName]]_input_buffer
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name $name \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  set buffer [[lindex [$net getITerms] 0] getInst]
  $buffer setDoNotTouch 1
  puts "[$bterm getName]: [$buffer getName] added for [llength $loads] loads"
}
detailed_placement

# Route globally with room left on the lower layers
# M2 and M3 carry the cell pins' access, so they give up more of their tracks to the detailed router.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
foreach layer {M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.2
}
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose
stamp "routed globally"

# Time with global-route parasitics
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick
# from the current parasitics, so they are read again after each estimate.
proc time_global_route {} {
  estimate_parasitics -global_routing
  read_constraints
  free_mode_pins
  set_max_fanout 24 [current_design]
}
time_global_route
report_stage "global route, before repair"

# Repair slew and capacitance on the routed estimate
# test_mode is left free for this step: held low, its nets are constant and repair leaves them alone, so
# the inverter behind its buffer drove 13 loads across the die at 0.8 ns of slew.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
stamp "design repaired"

# Repair setup, then hold at both corners
# Repaired to 15 ps here, release 1.2 came out of routing with 7.2 ps of hold slack at worst, so routing
# took about 8 ps from the worst path. Repair to 10 ps leaves 2 ps on top of that, and the timing ECO
# after routing mends anything below 1 ps, by threshold swaps first. Each ps of margin here costs hold
# cells: 15 ps took 1,685 and 10 ps 858 on the same clock tree. The SRAM and scan-input paths get more
# (hold_margins).
time_global_route
repair_timing -setup -repair_tns 100
stamp "setup repaired"
time_global_route
hold_margins
# repair_hold keeps each input port's net to its own buffer (flow/hold.tcl).
repair_hold 10
stamp "hold repaired"
drop_hold_margins
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_hold.rpt

# Repair setup again, keeping the hold buffers
# Legalizing the hold buffers and routing them took 8 ps from a port path that setup repair had left
# at +0.5 ps.
time_global_route
repair_timing -setup -repair_tns 100 -skip_buffer_removal
stamp "setup repaired after hold"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_final.rpt
check_placement -verbose

time_global_route
report_stage "global route"
global_connect
write_guides $build/route.guide
write_db $build/5_1_grt.odb
stamp "global route end"
