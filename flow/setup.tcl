# Tessellator flow setup

set build build/tessellator
if {[info exists ::env(BUILD)]} { set build $::env(BUILD) }
set platform $::env(FLOW_HOME)/platforms/asap7
set top tessellator

# Kit views
set vts {L R SL}
set macros {fakeram7_128x64 fakeram_256x128 fakeram7_256x32}
set lib_dir $platform/lib/NLDM
set lib_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
set vt_names {L LVT R RVT SL SLVT}

# Placement times the slow corner, and the clock step adds the fast one for hold.
if {![info exists corners]} { set corners {slow} }
set corner_letters {slow SS fast FF}

proc read_views {} {
  global corners corner_letters vts vt_names lib_dir lib_groups macros platform
  source $platform/liberty_suppressions.tcl
  # The fast and slow views of a few XOR and half-adder cells list different arcs.
  suppress_message STA 1111
  # The SRAMs have one view, which each corner reads again under the same library name.
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vts {
      foreach group $lib_groups {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group [dict get $vt_names $vt] [dict get $corner_letters $corner]]
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# Open the netlist or a stage database
proc open_design {input} {
  global platform vts macros top
  if {[file extension $input] eq ".v"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
      read_lef $platform/lef/$macro.lef
    }
    read_views
    read_verilog $input
    link_design $top
  } else {
    read_views
    read_db $input
  }
}

# Read the constraints, failing on any query that matches nothing
proc read_constraints {} {
  utl::teeStringBegin
  set failed [catch {read_sdc constraints/tessellator.sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} { utl::error FLW 1 "constraints: $message" }
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $log]
  if {$unmatched} { utl::error FLW 2 "constraints: $unmatched queries match nothing" }
}

# Free the scan enable
# Case analysis makes the scan_en net constant, and repair leaves constant nets unbuffered, so the flow
# optimizes with scan_en free: shift paths then get hold repair. test_mode stays low, as in func: with it free,
# the raw reset reaches every reset input through the bypass multiplexer and is timed to one func period,
# while sign-off times that path only in shift, at 10 ns. Sign-off holds both pins in each mode.
proc free_mode_pins {} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Clock arrival at a register's clock pin, at the slow corner, midway between early and late
# This is the constraints' own measure of the mean register arrival, so the two compare. With both corners
# loaded, a pin's early arrival property is the fast corner's.
proc register_arrival {pin} {
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get [lindex [dict values $times] 0] slow]]
}

# Time stamps in the logs
set ::stamp_start [clock seconds]
proc stamp {what} {
  puts [format "== %s at %s, %d s into the step" $what [clock format [clock seconds] -format %H:%M:%S] \
    [expr {[clock seconds] - $::stamp_start}]]
}

# Parasitics and layers
proc set_layers {} {
  global platform
  source $platform/setRC.tcl
  # Clock wires are estimated at M5's resistance instead of the platform's blend, which is over twice as high.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Constrain the pins by side
proc constrain_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set sides {
    patch_*               {left 0.25 0.75}
    point_*               {right 0.5 0.98}
    tri_*                 {right 0.02 0.5}
    apb_*                 {bottom 0.05 0.4}
    {scan_* test_mode}    {bottom 0.6 0.95}
    {core_clk core_rst_n} {bottom 0.49 0.51}
  }
  dict for {patterns side} $sides {
    lassign $side edge from to
    set length [expr {$edge in {left right} ? $height : $width}]
    set names {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
      }
    }
    set_io_pin_constraint -pin_names [lsort -dictionary $names] \
      -region $edge:[format "%.3f-%.3f" [expr {$from * $length}] [expr {$to * $length}]]
  }
}

# Cells kept from synthesis and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* DFFLQ*}

# Report timing at the current state
proc report_stage {stage} {
  puts "== $stage"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -fields {fanout cap slew} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}

# Fail on endpoints that no constraint reaches
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set findings [regexp -all -line {^Warning: There (is|are) [0-9]+} $log]
  if {$findings} { utl::error FLW 3 "constraints: check_setup reports $findings kinds of problem" }
}

# Extra hold margin for the path classes that drift most after routing
# The estimates overrate the wire from each scan_in port to its first flop, whose hold slack fell by up
# to 52 ps after routing, and SRAM input pins lost up to 18 ps, against 15 ps on other paths. The scan
# inputs' minimum delay is lowered and the SRAM clock pins get more hold uncertainty while hold is
# repaired. drop_hold_margins takes the uncertainty back and reads the constraints again.
proc hold_margins {} {
  source /opt/signoff/sdc.tcl
  foreach {clock ports} {core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
                          apb_clk {scan_in[7]}} {
    set_input_delay {*}[at_mean_arrival $clock] -min -45 [get_ports $ports]
  }
  set_clock_uncertainty -hold 14 [sram_clock_pins]
}

proc drop_hold_margins {} {
  unset_clock_uncertainty -hold [sram_clock_pins]
  read_constraints
  free_mode_pins
  set_max_fanout 24 [current_design]
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend pins [get_pins [$inst getName]/clk] }
  }
  return $pins
}
