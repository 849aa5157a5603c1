# ECO 1 route of the two rewired nets

source flow/setup.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $build/objects/5_eco_scratch.def
stamp "eco 1 route start"

# Route the two signal nets
# Every other net is special here and its wires near the change are obstructions, so nothing else moves.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
file delete $build/reports/5_eco_drc.rpt
detailed_route -output_drc $build/reports/5_eco_drc.rpt -verbose 1 -droute_end_iter 20
stamp "routed in detail"

# Stop on any marker the router left
set markers 0
if {[file exists $build/reports/5_eco_drc.rpt]} {
  set report [open $build/reports/5_eco_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
if {$markers} { utl::error FLW 73 "ECO 1 detailed route left $markers markers, see $build/reports/5_eco_drc.rpt" }
write_db $build/objects/5_eco_scratch.odb
stamp "eco 1 route end"
