# Tessellator detailed route

set corners {slow fast}
source flow/setup.tcl
open_design $build/5_1_grt.odb
set_layers
stamp "detailed route start"

# Read the constraints against the built tree
set ::clock_tree_built 1
read_constraints
free_mode_pins

# Route in detail along the global route's guides, on the layers that set_layers gives, M2 to M7
read_guides $build/route.guide
# Stop at iteration 20: one marker at a macro pin spun to the router's last iteration, 64, for
# half an hour, and the ECO stage routes such nets again.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1 -droute_end_iter 20
stamp "routed in detail"
write_db $build/5_2_route.odb

# Time with extracted parasitics
# The extraction is read back for each corner, since extract_parasitics alone left the fast corner's hold
# wrong by up to 45 ps here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/objects/5_2_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/objects/5_2_route.spef
}
report_stage "detailed route"
stamp "detailed route end"
