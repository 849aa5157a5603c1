# Tessellator constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "tessellator.sdc: unknown mode '$mode'" }

set_units -time ps -capacitance fF

# core_clk
# The speed grade sets the func period in ps: 943 (1.06 GHz, configuration tessellator) or 833 (1.2 GHz,
# configuration tessellator_1g2). Each sign-off configuration passes it through its [[mode]] vars and the
# flow through the environment; there is no default, so a session that names no grade stops here.
set core_func_period ""
if {[info exists ::env(CORE_PERIOD_PS)]} { set core_func_period $::env(CORE_PERIOD_PS) }
if {[info exists ::CORE_PERIOD_PS]} { set core_func_period $::CORE_PERIOD_PS }
if {$core_func_period ni {943 833}} { error "tessellator.sdc: CORE_PERIOD_PS is '$core_func_period', not 943 or 833" }
set core_period [expr {$mode eq "shift" ? 10000 : $core_func_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
set apb_period 10000
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Macro derates
# The SRAM views exist only at the typical corner, so their delays carry 10% either way.
# Their setup and hold margins both grow by 10%, so the early factor on checks is above one.
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# Mode pins
# Scan shift holds scan_en and test_mode high and the functional mode holds both low.
set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]

# Drivers and loads
# Timing models leave the drivers out, because write_timing_model counts a driving cell into every arc.
if {!([info exists ::timing_model] && $::timing_model)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 15 [get_ports {point_valid point_data[*] point_mask[*] point_last point_patch_id[*]}]
set_load 15 [get_ports {tri_valid tri_data[*] tri_last}]

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

set core_inputs [get_ports {patch_valid patch_data[*] point_ready tri_ready}]
set core_outputs [get_ports {patch_ready point_valid point_data[*] point_mask[*] point_last point_patch_id[*] tri_valid tri_data[*] tri_last}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

if {$mode eq "func"} {
  # Patch port
  set_input_delay {*}$core_edge -max 380 [get_ports {patch_valid patch_data[*]}]
  set_input_delay {*}$core_edge -min 0 [get_ports {patch_valid patch_data[*]}]
  set_output_delay {*}$core_edge -max 470 [get_ports patch_ready]
  set_output_delay {*}$core_edge -min 0 [get_ports patch_ready]

  # Point and triangle ports
  set_input_delay {*}$core_edge -max 470 [get_ports {point_ready tri_ready}]
  set_input_delay {*}$core_edge -min 0 [get_ports {point_ready tri_ready}]
  set_output_delay {*}$core_edge -max 470 [get_ports {point_valid point_data[*] point_mask[*] point_last point_patch_id[*]}]
  set_output_delay {*}$core_edge -min 0 [get_ports {point_valid point_data[*] point_mask[*] point_last point_patch_id[*]}]
  set_output_delay {*}$core_edge -max 470 [get_ports {tri_valid tri_data[*] tri_last}]
  set_output_delay {*}$core_edge -min 0 [get_ports {tri_valid tri_data[*] tri_last}]

  # APB port
  set_input_delay {*}$apb_edge -max 4500 $apb_inputs
  set_input_delay {*}$apb_edge -min 0 $apb_inputs
  set_output_delay {*}$apb_edge -max 4500 $apb_outputs
  set_output_delay {*}$apb_edge -min 0 $apb_outputs

  # Scan ports
  # Chains 0 to 6 end on core_clk registers and chain 7 on apb_clk registers, so each port takes the
  # budget of its domain's other ports. scan_in reaches nothing while scan_en is low.
  set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_input_delay {*}$core_edge -max 470 $core_scan_inputs
  set_input_delay {*}$core_edge -min 0 $core_scan_inputs
  set_output_delay {*}$core_edge -max 470 $core_scan_outputs
  set_output_delay {*}$core_edge -min 0 $core_scan_outputs
  set_input_delay {*}$apb_edge -max 4500 [get_ports {scan_in[7]}]
  set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[7]}]
  set_output_delay {*}$apb_edge -max 4500 [get_ports {scan_out[7]}]
  set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]
} else {
  # Core ports at shift speed
  set_input_delay {*}$core_edge -max 4500 $core_inputs
  set_input_delay {*}$core_edge -min 0 $core_inputs
  set_output_delay {*}$core_edge -max 4500 $core_outputs
  set_output_delay {*}$core_edge -min 0 $core_outputs

  # APB port at shift speed
  set_input_delay {*}$apb_edge -max 4500 $apb_inputs
  set_input_delay {*}$apb_edge -min 0 $apb_inputs
  set_output_delay {*}$apb_edge -max 4500 $apb_outputs
  set_output_delay {*}$apb_edge -min 0 $apb_outputs

  # Scan chains, chain 7 on apb_clk
  set_input_delay {*}$core_edge -max 4500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
  set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
  set_output_delay {*}$core_edge -max 4500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_input_delay {*}$apb_edge -max 4500 [get_ports {scan_in[7]}]
  set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[7]}]
  set_output_delay {*}$apb_edge -max 4500 [get_ports {scan_out[7]}]
  set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]
}

# Resets
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$apb_edge 0 [get_ports apb_rst_n]
# core_rst_n is asynchronous and enters through tess_reset_sync, so it is bounded to one core_clk period instead of timed to an edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The same asynchronous reset has no hold relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n]
# apb_rst_n is asynchronous and enters through tess_reset_sync and through the core's tess_sync of it, so it is bounded to one apb_clk period.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# The same asynchronous reset has no hold relation to apb_clk.
set_false_path -hold -from [get_ports apb_rst_n]

# Clock domain crossings
# Every crossing from apb_clk is a held word, or a toggle or the APB side's reset behind tess_sync, so it is bounded to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Every crossing to apb_clk is a held word or a toggle behind tess_sync, so it gets the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The two clocks are asynchronous, so the crossings from apb_clk carry no hold check.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The crossings to apb_clk likewise carry no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
