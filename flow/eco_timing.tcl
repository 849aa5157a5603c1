# Tessellator timing ECO, paths through the routed change

set corners {slow fast}
source flow/setup.tcl
open_design $build/5_3_eco.odb
stamp "eco timing start"

# Annotate the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/objects/5_3_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/objects/5_3_eco.spef
}
set ::clock_tree_built 1
read_constraints
free_mode_pins
stamp "annotated"

# Read the touched nets
# Every net of a new or resized cell is among them, so every path through the new cells is timed too.
set file [open $build/objects/5_3_eco_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
# The database escapes the brackets of a net name, and the timer's names have none.
set through [get_nets [lmap name $names { string map {\\ {}} $name }]]
if {[llength $through] != [llength $names]} {
  utl::error FLW 63 "ECO timing: [llength $names] touched nets listed, [llength $through] found"
}
puts "ECO timing: paths through [llength $through] touched nets"

# Report the worst paths at each corner
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -through $through -group_path_count 3 -endpoint_path_count 1
  report_checks -path_delay min -scenes $corner -through $through -group_path_count 3 -endpoint_path_count 1
}

# Stop on any path through them that misses
set hold_margin 1
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set hold_margin $::env(ECO_HOLD_MARGIN) }
set broken 0
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -through $through -group_path_count 100000 -endpoint_path_count 1]
  set worst inf
  set below 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      puts "ECO timing: $delay path to [get_full_name [get_property $path endpoint]] misses by $slack ps"
      incr broken
    }
    if {$delay eq "min" && $slack < $hold_margin} { incr below }
  }
  puts [format "ECO timing: %d %s endpoints through the touched nets, worst slack %.1f ps" [llength $paths] \
    [dict get {max setup min hold} $delay] $worst]
}
puts "ECO timing: $below hold endpoints through the touched nets below the margin of $hold_margin ps"
if {$broken} { utl::error FLW 64 "ECO timing: $broken paths through the touched nets miss" }
report_stage "timing ECO"
stamp "eco timing end"
