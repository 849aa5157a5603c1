# ECO 1 timing of the rewired paths

set corners {slow fast}
source flow/setup.tcl
open_design $build/5_eco.odb
stamp "eco 1 timing start"

# Annotate the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/objects/5_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/objects/5_eco.spef
}
set ::clock_tree_built 1
read_constraints

# Report the paths through the two nets
# A path through them that misses is a fault of this change, and the stage stops on it. Nothing else
# is repaired, since no other net or cell changed.
set through [get_nets -of_objects [get_pins {u_core_regs.culled_event$_SDFF_PN0_/QN u_patch_in.patch_culled$_SDFF_PN0_/QN}]]
puts "ECO 1: paths through [llength $through] nets"
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -through $through -group_path_count 3 -endpoint_path_count 1
  report_checks -path_delay min -scenes $corner -through $through -group_path_count 3 -endpoint_path_count 1
}
set broken 0
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -through $through -group_path_count 100 -slack_max -1e-6] {
    puts "ECO 1: $delay path to [get_full_name [get_property $path endpoint]] misses by [get_property $path slack] ps"
    incr broken
  }
}
if {$broken} { utl::error FLW 75 "ECO 1: $broken paths through the rewired nets miss" }
report_stage "ECO 1"
stamp "eco 1 timing end"
