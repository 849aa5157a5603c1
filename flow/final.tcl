# Tessellator final stage

set corners {slow fast}
source flow/setup.tcl
open_design $::env(ROUTED)
set block [ord::get_db_block]

# Fill the rows
# Only the plain fillers go in, because they carry nothing but the rails. The decap cells have M1 shapes
# of their own, and put in after routing they can break spacing to the router's pin patches.
set fillers {}
foreach vt $vts {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
stamp "fill"

# Connect the supplies
# global_connect skips cells that are kept from repair (spare cells, the test_mode buffer), so their marks
# are lifted around it.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_pins
    }
  }
}
if {$open_pins} { utl::error FLW 60 "$open_pins supply pins are not connected" }

# Write the database, the DEF and the netlists
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet [$master getName]] eq ""} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
stamp "write"

# Annotate the wires
# The database is written first, since extraction drops the router's patches. An unrouted stand-in
# (PARASITICS=placement) has nothing to extract and is timed from placement estimates instead.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  set_layers
  estimate_parasitics -placement
} else {
  file delete $build/6_final.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_final.spef
  if {![file exists $build/6_final.spef]} { utl::error FLW 61 "extraction found no wires" }
  foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
  }
}
stamp "parasitics"

# Report timing
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  puts "== final timing, $corner corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
stamp "final report"
