# ECO route of the changed nets alone

source flow/setup.tcl
set scratch $::env(ECO_SCRATCH)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $scratch/scratch.def
stamp "eco route start"

# Route the changed nets
# Every other net is special here and its wires near the change are obstructions, so nothing else moves.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
file delete $scratch/drc.rpt
detailed_route -output_drc $scratch/drc.rpt -verbose 1 -droute_end_iter 20
stamp "routed in detail"

# Stop on any marker the router left
set markers 0
if {[file exists $scratch/drc.rpt]} {
  set report [open $scratch/drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
if {$markers} { utl::error FLW 76 "ECO route left $markers markers, see $scratch/drc.rpt" }
puts "ECO route: no marker"
write_db $scratch/routed.odb
stamp "eco route end"
