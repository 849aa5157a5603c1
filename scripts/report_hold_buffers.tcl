# Hold buffers by path class

# usage: openroad -no_init -exit scripts/report_hold_buffers.tcl with env DB and REPORT
# Both passes time the fast corner on placement estimates with scan_en free, as the flow's repair does,
# so the slack with and without the buffers compare.
set corners {slow fast}
source flow/setup.tcl
set db_file $::env(DB)
set report_file $::env(REPORT)
if {![file exists $db_file]} {
  utl::error FLW 60 "database $db_file not found"
}
open_design $db_file
set block [ord::get_db_block]
set_layers
set ::clock_tree_built 1
read_constraints
free_mode_pins
estimate_parasitics -placement
stamp "timing loaded"

# Database instance of a pin
# The timing names carry plain brackets, and the database's are escaped.
proc inst_of {pin} {
  set name [get_full_name $pin]
  set name [string range $name 0 [expr {[string last / $name] - 1}]]
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

# Registers on port paths
set port_registers {}
set inputs [get_ports {patch_valid patch_data[*] point_ready tri_ready apb_psel apb_penable apb_pwrite apb_paddr[*]
  apb_pwdata[*]}]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} continue
  dict set port_registers [[inst_of $end] getName] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} continue
  dict set port_registers [[inst_of $start] getName] 1
}

# Unit of a register or macro: the first level of its hierarchical name
proc unit_of {pin} {
  if {[get_property $pin is_port]} { return port }
  return [lindex [split [[inst_of $pin] getName] .] 0]
}

# Class of the worst hold path through one buffer
proc path_class {start end} {
  global port_registers block
  if {[get_property $end is_port]} { return "output port" }
  set end_inst [inst_of $end]
  set end_master [[$end_inst getMaster] getName]
  set end_pin [get_property $end lib_pin_name]
  if {[[$end_inst getMaster] isBlock]} { return "macro input pin" }
  if {[string match ICG* $end_master]} { return "clock-gate enable" }
  if {$end_pin eq "SI"} {
    if {[get_property $start is_port]} { return "scan input port" }
    return "scan link"
  }
  if {$end_pin eq "SE"} { return "scan enable" }
  if {[get_property $start is_port]} { return "input port to register" }
  set start_inst [inst_of $start]
  if {[[$start_inst getMaster] isBlock]} { return "macro output to register" }
  if {[dict exists $port_registers [$start_inst getName]] || [dict exists $port_registers [$end_inst getName]]} {
    return "port register"
  }
  return "functional [unit_of $start] -> [unit_of $end]"
}

# Classify each hold buffer by the worst fast-corner hold path through it
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend buffers [$inst getName] }
}
if {![llength $buffers]} {
  utl::error FLW 61 "no hold buffer in $db_file"
}
set counts [dict create]
set endpoints [dict create]
set unclassified 0
foreach name $buffers {
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner fast -group_path_count 1]
  if {![llength $paths]} {
    incr unclassified
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set class [path_class $start $end]
  dict incr counts $class
  dict set endpoints [get_full_name $end] $class
}
stamp "[llength $buffers] hold buffers classified"

# Remove every hold buffer and time the same endpoints again
# Each buffer's loads move to its input net, and the buffer and its output net go.
foreach name $buffers {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -placement
set slacks [dict create]
dict for {end class} $endpoints {
  if {[string match */* $end]} {
    set pin [get_pins $end]
  } else {
    set pin [get_ports $end]
  }
  set paths [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1]
  if {![llength $paths]} {
    utl::error FLW 62 "no hold path to $end once the buffers are removed"
  }
  dict lappend slacks $class [get_property [lindex $paths 0] slack]
}
stamp "endpoints timed without the buffers"

# Write the table, the largest class first
set rows {}
dict for {class count} $counts {
  set values [lsort -real [dict get $slacks $class]]
  set middle [lindex $values [expr {[llength $values] / 2}]]
  lappend rows [list $class $count [llength $values] [lindex $values 0] $middle]
}
set out [open $report_file w]
puts $out [format "%-44s %8s %9s %10s %10s" class buffers endpoints worst_ps median_ps]
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row class count ends worst middle
  puts $out [format "%-44s %8d %9d %10.1f %10.1f" $class $count $ends $worst $middle]
}
puts $out [format "%-44s %8d" "hold buffers" [llength $buffers]]
puts $out [format "%-44s %8d" "no hold path through the buffer" $unclassified]
close $out
puts [read [open $report_file]]
