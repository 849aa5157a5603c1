# Hold slack of every endpoint at one stage, for the drift from the global-route estimate to extraction
# DRIFT_DB names the database, DRIFT_PARASITICS is global_route or a SPEF file, DRIFT_OUT the table, and
# CORE_PERIOD_PS the grade whose sign-off table the drift is compared with (943 or 833).
# Each line: corner, endpoint, startpoint, slack in ps, for endpoints with hold slack under 60 ps.
set corners {slow fast}
source flow/setup.tcl
open_design $::env(DRIFT_DB)
set_layers
set ::clock_tree_built 1
read_constraints
free_mode_pins
puts "hold_drift: core_clk at [format %.0f [get_property [get_clocks core_clk] period]] ps"
if {$::env(DRIFT_PARASITICS) eq "global_route"} {
  # A read guide file gives the estimator nothing (GRT-0008), so the stage's global route is run again
  # with its own layer settings.
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  foreach layer {M4 M5 M6 M7} { set_global_routing_layer_adjustment $layer 0.2 }
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  foreach corner $corners { read_spef -corner $corner $::env(DRIFT_PARASITICS) }
}
set out [open $::env(DRIFT_OUT) w]
foreach corner $corners {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 60]
  foreach path $paths {
    set start [get_property $path startpoint]
    puts $out [format "%s\t%s\t%s\t%.3f" $corner [get_full_name [get_property $path endpoint]] \
      [get_full_name $start] [get_property $path slack]]
  }
  puts "$corner: [llength $paths] hold endpoints under 60 ps"
}
close $out
