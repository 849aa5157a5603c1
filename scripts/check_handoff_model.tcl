# Hand-off timing model against flat timing

# The model's late clock-to-output at each output is compared with the flat figure that
# flow/handoff.tcl took in the session that wrote the model, and must lie within 5% of it. The model
# looks its delay up by total load, without the resistance of the wire to the pin, and comes out up
# to about 3% early or late on this block. A model of the other corner is some 40% off. The early
# figure is printed but not judged: write_timing_model keeps one delay table per arc, from the late
# arrival, so hold at the top must be checked flat.
foreach name {HANDOFF GRADE CORNER CORE_PERIOD_PS} {
  if {![info exists ::env($name)]} {
    puts "FAIL: set $name"
    exit 1
  }
}
set handoff $::env(HANDOFF)
set grade $::env(GRADE)
set corner $::env(CORNER)
set library ${grade}_$corner
set liberty $handoff/$library.lib
set flat [file dirname $handoff]/reports/handoff_model_$library.rpt
if {[info exists ::env(FLAT_REPORT)]} { set flat $::env(FLAT_REPORT) }
foreach file [list $liberty $flat] {
  if {![file exists $file]} {
    puts "FAIL: $file not found"
    exit 1
  }
}
puts "check_handoff_model: $liberty against $flat, core_clk at $::env(CORE_PERIOD_PS) ps"

# Read the flat clock-to-output
set stream [open $flat]
set lines [split [read $stream] \n]
close $stream
set start [lsearch -glob $lines "Clock to output*"]
if {$start < 0} {
  puts "FAIL: $flat has no clock-to-output table"
  exit 1
}
set expected {}
foreach line [lrange $lines [expr {$start + 1}] end] {
  if {[string trim $line] eq "" || [lindex $line 0] eq "Port"} continue
  if {[llength $line] != 4} break
  dict set expected [lindex $line 0] [lrange $line 1 3]
}
if {![dict size $expected]} {
  puts "FAIL: no clocked output in $flat"
  exit 1
}

# Wrap the block in a top of its own
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $handoff/tessellator.lef
read_liberty $liberty
set cell [get_lib_cells -quiet $library/tessellator]
if {$cell eq ""} {
  puts "FAIL: $liberty has no cell tessellator in a library $library"
  exit 1
}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [get_name $port]
  set direction [expr {[sta::liberty_port_direction $port] eq "output" ? "output" : "input"}]
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indices $index
    }
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  $direction $range$name"
  lappend connections "    .$name\($name\)"
}
set wrapper [file dirname $handoff]/objects/handoff_model_$library.v
file mkdir [file dirname $wrapper]
set stream [open $wrapper w]
puts $stream "module handoff_model (\n[join $declarations ",\n"]\n);\n  tessellator block (\n[join $connections ",\n"]\n  );\nendmodule"
close $stream
read_verilog $wrapper
link_design handoff_model

# Every output needs its flat figure
foreach port [all_outputs] {
  if {![dict exists $expected [get_name $port]]} { lappend missing [get_name $port] }
}
if {[info exists missing]} {
  puts "FAIL: [llength $missing] outputs have no flat clock-to-output in $flat, first [lindex $missing 0]"
  exit 1
}

# Clock the block as the constraints do
# The model's clock-to-output includes the tree, which OpenSTA counts only for a propagated clock.
create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]
set_load 15 [get_ports {point_valid point_data[*] point_mask[*] point_last point_patch_id[*]}]
set_load 15 [get_ports {tri_valid tri_data[*] tri_last}]

# Compare every clocked output
# Each output gets a zero output delay on its clock, so that a path ends there.
dict for {port entry} $expected {
  set_output_delay 0 -clock [lindex $entry 0] [get_ports $port]
}
set problems {}
set compared 0
set earliest 0.0
set latest 0.0
set early_excess 0.0
set early_port none
dict for {port entry} $expected {
  lassign $entry clock late early
  set arrivals {}
  foreach side {max min} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
    lappend arrivals [expr {[llength $ends] ? [get_property [lindex [get_property [lindex $ends 0] points] end] arrival] : "none"}]
  }
  lassign $arrivals model_late model_early
  if {![string is double -strict $model_late] || ![string is double -strict $model_early]} {
    lappend problems "$port has no clock-to-output in the model"
    continue
  }
  set difference [expr {$model_late - $late}]
  set earliest [expr {min($earliest, $difference)}]
  set latest [expr {max($latest, $difference)}]
  if {abs($difference) > max(2.0, 0.05 * $late)} {
    lappend problems [format "%s late clock-to-output %.1f ps in the model, %.1f ps flat" $port $model_late $late]
  }
  if {$model_early - $early > $early_excess} {
    set early_excess [expr {$model_early - $early}]
    set early_port $port
  }
  incr compared
}
puts [format "check_handoff_model: %d outputs compared, model minus flat late clock-to-output %.1f to %.1f ps" \
  $compared $earliest $latest]
puts [format "check_handoff_model: not judged, the model's early clock-to-output exceeds flat by up to %.1f ps (%s)" \
  $early_excess $early_port]

# Judge
foreach problem [lrange $problems 0 29] { puts "FAIL: $problem" }
if {[llength $problems]} { exit 1 }
puts "PASS: the $library model gives the flat late clock-to-output of $compared outputs within its bounds"
