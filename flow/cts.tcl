# Tessellator clock tree

set corners {slow fast}
source flow/setup.tcl
source flow/hold.tcl
set tree_hold_margin 0
open_design $build/3_place.odb
set block [ord::get_db_block]
set_layers
read_constraints
free_mode_pins
set_max_fanout 24 [current_design]
set_dont_use $dont_use
estimate_parasitics -placement

# Lift the SRAM clock gates
# The tree builder would clock the SRAMs from its macro tree, far ahead of the flops, so their gates leave
# the clock until the tree stands.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 40 "[$inst getName] is not clocked through a clock gate"
  }
  lappend sram_gates $gate [$inst getName]/clk
  [$gate findITerm CLK] disconnect
}

# Split each holding register's clock gate by side of its SRAM
# The holding register's flops sit on both sides of the macro, and one gated tree across it gave their
# clock pins 77.6 ps of slew at TT. A copy of the gate, on the same clock and enable, takes the flops
# east of the macro's centre, so that each tree stays on one side.
set park_gates 0
set split_gates 0
foreach gate [$block getInsts] {
  set name [$gate getName]
  if {![string match ICG* [[$gate getMaster] getName]] || ![regexp {^(.*)park_gate\.gate$} $name -> prefix]} continue
  incr park_gates
  set macro [$block findInst ${prefix}ram.macro]
  if {$macro eq "NULL"} { utl::error FLW 41 "no SRAM beside clock gate $name" }
  set box [$macro getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set gated [[$gate findITerm GCLK] getNet]
  set east {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $gate} continue
    set box [[$iterm getInst] getBBox]
    if {[$box xMin] + [$box xMax] > 2 * $middle} { lappend east $iterm }
  }
  set count [llength [$gated getITerms]]
  if {![llength $east] || [llength $east] >= $count - 1} continue
  set copy [odb::dbInst_create $block [$gate getMaster] ${prefix}park_gate_east]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block ${prefix}park_clk_east]
  [$copy findITerm GCLK] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach iterm $east {
    $iterm disconnect
    $iterm connect $copy_net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $east]}] [expr {$sum_y / [llength $east]}]
  $copy setPlacementStatus PLACED
  incr split_gates
  puts "$name: [llength $east] of [expr {$count - 1}] flops east of x [expr {double($middle) / [$block getDbUnitsPerMicron]}] um moved to [$copy getName]"
}
if {$park_gates != 2} { utl::error FLW 42 "$park_gates holding-register clock gates found, 2 expected" }

# Give the clock gates the fast threshold
# The RTL instantiates ICGx1 in RVT, whose enable setup at SS is 55 to 65 ps at the enables' slews,
# against 34 to 43 ps in SLVT.
set fast_gates 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  $gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
  incr fast_gates
}
puts "Clock gates: $fast_gates moved to SLVT"

# Split the large clock gates into copies near their flops
# The tree under a gate clocks the gate's own pin ahead of its flops by that tree's depth, and the enable
# must settle before it. At 833 ps the point port's two gates (154 flops each, enable from point_ready)
# missed by 39 ps at global route with their pin 150 ps ahead of the flops. A gate with more than
# 64 flops gets one copy for every 48, each taking the flops of one cluster of their locations, so that
# its tree is one level shallower. A cluster over 48 flops takes one more copy.
set gate_limit 64
set gate_cluster 48
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $gate} { lappend sinks $iterm }
  }
  set count [llength $sinks]
  if {$count <= $gate_limit} continue

  # Seed the clusters in order along the longer side, then refine them by nearest centre
  # Ties are broken by instance name: the odb handles are addresses, whose order changes from run to run.
  set points {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend points [list $x $y [$inst getName] $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis [lsort -dictionary -index 2 $points]]
  for {set clusters [expr {($count + $gate_cluster - 1) / $gate_cluster}]} {1} {incr clusters} {
    set labels {}
    for {set i 0} {$i < $count} {incr i} { lappend labels [expr {$i * $clusters / $count}] }
    for {set round 0} {$round < 10} {incr round} {
      set centres {}
      for {set c 0} {$c < $clusters} {incr c} {
        set sum_x 0
        set sum_y 0
        set members 0
        foreach point $points label $labels {
          if {$label != $c} continue
          incr sum_x [lindex $point 0]
          incr sum_y [lindex $point 1]
          incr members
        }
        lappend centres [expr {$members ? [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]] : [list 0 0]}]
      }
      set labels [lmap point $points {
        set best 0
        set best_distance inf
        for {set c 0} {$c < $clusters} {incr c} {
          lassign [lindex $centres $c] cx cy
          set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
          if {$distance < $best_distance} {
            set best $c
            set best_distance $distance
          }
        }
        set best
      }]
    }
    set largest 0
    for {set c 0} {$c < $clusters} {incr c} { set largest [expr {max($largest, [llength [lsearch -all -exact $labels $c]])}] }
    if {$largest <= $gate_cluster} break
  }

  # Move each cluster but the first to a copy of the gate at its centre
  set name [$gate getName]
  for {set c 1} {$c < $clusters} {incr c} {
    set members [lsearch -all -exact $labels $c]
    if {![llength $members]} continue
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_copy$c]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block ${name}_copy${c}_clk]
    [$copy findITerm GCLK] connect $copy_net
    foreach member $members {
      set iterm [lindex $points $member 3]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [lindex $centres $c] cx cy
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
  }
  if {[llength [lsearch -all -exact $labels 0]]} {
    lassign [lindex $centres 0] cx cy
    $gate setLocation $cx $cy
  }
  incr split_gates
  puts "$name: $count flops split over $clusters gates"
}
if {$split_gates} { detailed_placement }

stamp "clock tree start"

# Build the register tree
# Clock gates are sinks of the macro tree, and the register tree is balanced against it.
# The clock wires are estimated on M5 and routed double-spaced. The builder's dummy loads are left out:
# in release 1.4 its 1,029 load cells drew 0.40 mW on the workload, and without them the tree came
# within 3 ps of the same skew.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr full -dont_use_dummy_load

# Find the net at the root of a clock net's tree, above its buffers
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set cell [[$driver getInst] getMaster]
    if {![string match BUF* [$cell getName]] && ![string match INV* [$cell getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

stamp "register tree built"

# Hang the SRAM gates on the tree
# Each gate is sized up to drive its SRAM pin and joins the nearest ungated tree net that arrives at least
# 100 ps ahead of the mean register arrival. Buffers in front of the SRAM pin then make up the difference,
# because the tree builder cannot place a sink at a chosen latency.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend register_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set taps {}
foreach buffer [$block getInsts] {
  if {![string match clkbuf_* [$buffer getName]]} continue
  set net [[$buffer findITerm Y] getNet]
  if {![llength [[clock_root $net] getBTerms]]} continue
  if {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] < $mean - 100} { lappend taps $buffer }
}
foreach {gate sram_pin} $sram_gates {
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance inf
  foreach buffer $taps {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best_distance} {
      set best [[$buffer findITerm Y] getNet]
      set best_distance $distance
    }
  }
  [$gate findITerm CLK] connect $best
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
}
estimate_parasitics -placement
set delay_buffers 0
foreach {gate sram_pin} $sram_gates {
  set early [get_property [get_pins $sram_pin] arrival_max_rise]
  set arrival $early
  set pin_box [[$block findITerm $sram_pin] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yCenter]) / $dbu}]]
  set added 0
  while {$arrival < $mean - 25 && $added < 10} {
    incr delay_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $sram_pin] -location $location \
      -buffer_name sram_clock_delay_$delay_buffers -net_name sram_clock_delay_net_$delay_buffers
    set arrival [get_property [get_pins $sram_pin] arrival_max_rise]
    incr added
  }
  puts [format "%s: %.0f ps after %d buffers, from %.0f, register mean %.0f" $sram_pin $arrival $added $early $mean]
}

stamp "SRAM clocks hung"

# Balance the port registers to the mean arrival
# Port budgets count from the mean register arrival, so a register on a port path that the tree clocks far
# from it eats the budget. The clock pin that moves is the register's own on the ungated tree, or its clock
# gate's. A late one moves to an earlier tree net near it, and an early one gets delay buffers, until its
# port registers are centred within 10 ps of the mean.
estimate_parasitics -placement
# The first flop of each scan chain counts too: sign-off judges it as a port register of scan_in, and
# on the third pass it was the one 45.6 ps late.
set port_inputs [get_ports {patch_valid patch_data[*] point_ready tri_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
  scan_in[*]}]
set port_pins {}
foreach path [find_timing_paths -from $port_inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_pins [get_full_name [get_property $path endpoint]]
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_full_name [get_property $path startpoint]]
}
set port_registers {}
foreach pin $port_pins {
  set slash [string last / $pin]
  if {$slash < 0} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
  if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} { lappend port_registers $inst }
}
# Sort by name: the odb handles are addresses, whose order changes from run to run, and the order of
# the groups decides which tap each late one takes and where the delay buffers go.
set port_registers [lmap name [lsort -unique [lmap inst $port_registers { $inst getName }]] { $block findInst $name }]

# Group them by the clock pin that moves
set groups {}
set skipped {}
foreach inst $port_registers {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set element $inst
  if {![llength [$root getBTerms]]} {
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set element [$driver getInst]
      set root [clock_root [[$element findITerm CLK] getNet]]
    }
  }
  if {![llength [$root getBTerms]]} {
    lappend skipped [$inst getName]
    continue
  }
  dict lappend groups $element $inst
}

# Centre of a group's register arrivals
# Sign-off judges each port register on its own, so a group is placed by the middle of its earliest and
# latest arrivals, not by their mean.
proc group_arrival {registers} {
  set arrivals [lmap inst $registers { register_arrival [get_pins [$inst getName]/CLK] }]
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

# Early tree nets of each clock
set port_taps {}
foreach buffer [$block getInsts] {
  if {![string match clkbuf_* [$buffer getName]]} continue
  set tap [[$buffer findITerm Y] getNet]
  set ports [[clock_root $tap] getBTerms]
  if {![llength $ports]} continue
  lassign [$buffer getLocation] x y
  dict lappend port_taps [[lindex $ports 0] getName] \
    [list $tap $x $y [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]]
}

# Move the late ones
set moved {}
dict for {element registers} $groups {
  set clock [[lindex [[clock_root [[$element findITerm CLK] getNet]] getBTerms] 0] getName]
  set mean [mean_clock_arrival $clock slow]
  set offset [expr {[group_arrival $registers] - $mean}]
  if {abs($offset) <= 10} continue
  lappend moved [list $element $registers $mean]
  if {$offset < 0} continue
  set target [expr {[get_property [get_pins [$element getName]/CLK] arrival_max_rise] - $offset}]
  lassign [$element getLocation] element_x element_y
  set best ""
  set best_distance inf
  foreach candidate [dict get $port_taps $clock] {
    lassign $candidate tap x y tap_arrival
    if {$tap_arrival > $target - 10 || $tap_arrival < $target - 150} continue
    set distance [expr {abs($x - $element_x) + abs($y - $element_y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend skipped [$element getName]
    continue
  }
  [$element findITerm CLK] disconnect
  [$element findITerm CLK] connect $best
}

# Add one delay buffer a round to each that is still early
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set early 0
  foreach item $moved {
    lassign $item element registers mean
    if {[group_arrival $registers] >= $mean - 10} continue
    lassign [$element getLocation] x y
    incr delay_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$element getName]/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_clock_delay_$delay_buffers -net_name port_clock_delay_net_$delay_buffers
    incr early
  }
  puts "Port registers, round $round: $early delay buffers added"
  if {!$early} break
}
estimate_parasitics -placement
foreach item $moved {
  lassign $item element registers mean
  puts [format "%s: %d port registers at %.0f ps, mean %.0f" [$element getName] [llength $registers] \
    [group_arrival $registers] $mean]
}
puts "Port registers: [llength $port_registers] in [dict size $groups] groups, [llength $moved] groups moved, [llength $skipped] left where they are ([join $skipped {, }])"
stamp "port registers balanced"

# Re-read the constraints
# Port budgets count from the mean register arrival, which the constraints take from the built tree.
read_constraints
free_mode_pins
set_max_fanout 24 [current_design]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Stitch the chains again along the tree
source flow/scan.tcl
restitch_scan_chains
detailed_placement

# Repair setup, slew and hold at both corners
# Setup repair can take the buffers off a clock-gate enable and leave its slew over the limit, so slew is
# repaired after it. Hold is repaired here only to the constraints' own uncertainty, because the global-route
# stage repairs it again to 15 ps on better parasitics, and every cell added here on the placement
# estimate stays, needed or not.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
stamp "setup repaired"
repair_design
hold_margins
repair_hold $tree_hold_margin
stamp "hold repaired"
drop_hold_margins
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage "clock tree"
global_connect
write_db $build/4_cts.odb
