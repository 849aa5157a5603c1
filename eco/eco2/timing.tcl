# ECO 2 timing of the gated ready ports

set corners {slow fast}
source flow/setup.tcl
set db $::env(ECO_DB)
open_design $db
stamp "eco 2 timing start"

# Annotate the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/objects/[file rootname [file tail $db]]_$::env(SIGNOFF_MODE).spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints

# Report the two ready ports
foreach port {patch_ready apb_pready} {
  report_checks -path_delay max -scenes slow -to [get_ports $port] -format full_clock_expanded
  report_checks -path_delay min -scenes fast -to [get_ports $port] -format full_clock_expanded
  foreach {delay corner} {max slow min fast} {
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -to [get_ports $port] -group_path_count 1] {
      puts [format "ECO 2: %s %s %s slack %.1f ps from %s" $::env(SIGNOFF_MODE) $port \
        [dict get {max setup min hold} $delay] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
  }
}

# Report every path through the changed nets
# A path through them that misses is a fault of this change, and the stage stops on it.
if {![info exists ::env(ECO_NETS)]} {
  stamp "eco 2 timing end"
  exit
}
set names [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]
set through [get_nets $names]
puts "ECO 2: paths through [llength $through] nets in $::env(SIGNOFF_MODE)"
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -through $through -group_path_count 3 -endpoint_path_count 1
  report_checks -path_delay min -scenes $corner -through $through -group_path_count 3 -endpoint_path_count 1
}
set broken 0
set counted 0
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -through $through -group_path_count 100000 -endpoint_path_count 1] {
    incr counted
    if {[get_property $path slack] < 0} {
      puts "ECO 2: $delay path to [get_full_name [get_property $path endpoint]] misses by [get_property $path slack] ps"
      incr broken
    }
  }
}
puts "ECO 2: $counted endpoints timed through the changed nets in $::env(SIGNOFF_MODE), $broken miss"
if {!$counted} { utl::error FLW 77 "ECO 2: no path found through the changed nets" }
if {$broken} { utl::error FLW 78 "ECO 2: $broken paths through the changed nets miss" }
report_stage "ECO 2 $::env(SIGNOFF_MODE)"
stamp "eco 2 timing end"
