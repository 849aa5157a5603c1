# Tessellator hold ECO on the routed database

set corners {slow fast}
source flow/setup.tcl
open_design $build/5_2_route.odb
set block [ord::get_db_block]
set_layers
stamp "eco start"

# Annotate the routed wires
# Setup and hold after detailed route differ from the global-route estimate, mostly in clock skew, so the
# repair reads the detailed route's extraction. Extracting here would drop the router's patches from the
# database that is routed again, and the router then met 683,895 markers within 30% of its first pass.
foreach corner $corners {
  read_spef -corner $corner $build/objects/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints
free_mode_pins
set_dont_use $dont_use
report_worst_slack -max
report_worst_slack -min
stamp "annotated"

# Note every net's pins and every cell's place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set places {}
set masters {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair the test_mode nets
# The flow holds test_mode low, and repair leaves a constant net alone, so the inverter behind the
# test_mode buffer drove 13 loads across the die at 0.8 ns of slew. Repair sees them with the pin free.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Pull early port registers to the mean
# The routed tree clocks port registers up to 57 ps ahead of the mean register arrival, against 47 ps
# allowed. Each register more than 40 ps early gets a delay buffer at its clock pin, or at the clock pin
# of the clock gate that drives it, once for the gate, since the 149 point port registers share one.
# The port registers are those of the functional ports in func, found by the timing graph's fan-out and
# fan-in with scan_en held low, since path searches from every port took minutes.
set port_inputs [get_ports {patch_valid patch_data[*] point_ready tri_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set port_outputs [get_ports {patch_ready point_valid point_data[*] point_mask[*] point_last point_patch_id[*] tri_valid tri_data[*] tri_last apb_prdata[*] apb_pready apb_pslverr}]
set_case_analysis 0 [get_ports scan_en]
set port_pins {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat -trace_arcs enabled] {
  lappend port_pins [get_full_name $pin]
}
foreach pin [get_fanin -to $port_outputs -startpoints_only -flat -trace_arcs enabled] {
  lappend port_pins [get_full_name $pin]
}
unset_case_analysis [get_ports scan_en]

# Find the clock gate above a register, through the tree's buffers
proc clock_gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "NULL" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {![string match BUF* $master] && ![string match CLKBUF* $master] && ![string match HB* $master]} { return "NULL" }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# Choose the clock pins to delay
set dbu [$block getDbUnitsPerMicron]
set checked 0
set targets {}
set means [dict create core_clk [mean_clock_arrival core_clk slow] apb_clk [mean_clock_arrival apb_clk slow]]
puts "ECO: mean register arrivals $means"
foreach pin [lsort -unique $port_pins] {
  set slash [string last / $pin]
  if {$slash < 0} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $targets [$inst getName]]} continue
  incr checked
  set clock [expr {[string match u_apb_regs* [$inst getName]] ? "apb_clk" : "core_clk"}]
  set mean [dict get $means $clock]
  set arrival [register_arrival [get_pins [$inst getName]/CLK]]
  if {$arrival >= $mean - 40} continue
  set target [clock_gate_above $inst]
  if {$target eq "NULL"} { set target $inst }
  if {![dict exists $targets [$target getName]]} {
    puts [format "%s: %.0f ps, mean %.0f, delayed at %s" [$inst getName] $arrival $mean [$target getName]]
  }
  dict set targets [$target getName] $target
}

# Insert the delay buffers
set delayed 0
dict for {name target} $targets {
  lassign [$target getLocation] x y
  incr delayed
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_clock_delay_$delayed -net_name eco_clock_delay_net_$delayed
}
puts "ECO: $checked port registers, $delayed delay buffers"

# Repair hold with the routed wires
repair_timing -hold -hold_margin 5

# Legalize the new and resized cells only
# Every other placed cell is locked, so that legalization moves no cell whose wires are routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $locked] cells held in place"
check_placement -verbose
stamp "hold repaired"

# Unroute what changed
# Nets with new or lost pins and nets of moved cells lose their wires, so that the router routes them again.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
  }
}
# The nets of the detailed router's last markers go too
set report [open $build/reports/5_2_route_drc.rpt]
foreach {line name} [regexp -all -inline -line {net:(\S+)} [read $report]] {
  dict set changed $name 1
}
close $report
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $changed] nets to route again"
global_route -end_incremental
global_connect
stamp "rerouted globally"

# Route the changed nets in detail
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1 -droute_end_iter 20
stamp "routed in detail"
write_db $build/5_3_eco.odb

# Time with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/objects/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/objects/eco.spef
}
report_stage "hold ECO"
stamp "eco end"
