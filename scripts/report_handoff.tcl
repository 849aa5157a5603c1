# Hand-off latency and fanout reports

# usage: openroad -no_init -exit scripts/report_handoff.tcl with env CORNER (slow or fast) and CORE_PERIOD_PS (the
# grade's func period), optional DB, SPEF and REPORTS (the folder for both reports, by default the build's)
set corner slow
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
if {$corner ni {slow fast}} {
  puts "FAIL: CORNER must be slow or fast, not '$corner'"
  exit 1
}
set corners [list $corner]
source flow/setup.tcl

# Open the newest stage with a clock tree
set database ""
if {[info exists ::env(DB)]} {
  set database $::env(DB)
} else {
  foreach stage {6_final 5_2_route 5_1_grt 4_cts} {
    if {[file exists $build/$stage.odb]} {
      set database $build/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  puts "FAIL: no database with a clock tree (set DB, or build $build/4_cts.odb)"
  exit 1
}
puts "report_handoff: $corner corner on $database"
open_design $database
set block [ord::get_db_block]
set_layers

# Annotate the wires
# The constraints are read between two annotations because a port load set after the parasitics is
# timed wrongly until they are annotated again.
proc annotate_wires {} {
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}
if {[info exists ::env(SPEF)]} {
  set parasitics "read from $::env(SPEF)"
} else {
  set parasitics "estimated from placement"
}
annotate_wires
set ::clock_tree_built 1
read_constraints
annotate_wires
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set period [format %.0f [get_property [get_clocks core_clk] period]]
puts "report_handoff: constraints read in mode $mode with core_clk at $period ps, parasitics $parasitics"

set problems {}

# Drop the escapes of database names, as the timer prints them
proc plain {name} { string map {\\ {}} $name }

# Find the side of each port
proc port_side {bterm} {
  global block
  set die [$block getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  return north
}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set sides [$bterm getName] [port_side $bterm]
  if {[$bterm getIoType] eq "INPUT"} { lappend inputs [$bterm getName] } else { lappend outputs [$bterm getName] }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]

# Measure the latency of each register and SRAM clock pin
# A pin's latency is midway between its early and late arrival, which takes out the 5% derates.
proc pin_latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
set clocks {}
set sram_pins {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lappend clocks $clock_name
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set time [pin_latency $pin]
    if {[[[$pin instance] cell] name] in $macros} {
      dict set sram_pins [get_full_name $pin] [list $clock_name $time]
    } else {
      dict set register_latency [get_full_name [$pin instance]] [list $clock_name $time]
    }
  }
}
puts "report_handoff: [dict size $register_latency] registers, [dict size $sram_pins] SRAM clock pins"

# Check that the tree is built
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[dict exists $register_latency [plain [[$iterm getInst] getName]]]} { incr direct }
  }
  if {$direct} { lappend problems "$clock drives $direct register clock pins straight from its port, so the tree is not built" }
}

# Find the port registers
# Registers that take an input port or drive an output port, ahead of any other register. The path search
# warns on every call that the two asynchronous clocks have no common period, so that warning is muted.
suppress_message STA 1010
set port_registers {west {} east {}}
foreach port $inputs {
  set side [dict get $sides $port]
  if {$side ni {west east}} continue
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [[get_property $end endpoint] instance]]
    if {[dict exists $register_latency $name]} { dict set port_registers $side $name 1 }
  }
}
set output_clocks {}
foreach port $outputs {
  set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint -unconstrained]
  foreach end $ends {
    set clock [get_property $end startpoint_clock]
    if {$clock ne "" && $clock ne "NULL"} { dict set output_clocks $port [get_name $clock] 1 }
    set side [dict get $sides $port]
    set name [get_full_name [[get_property $end startpoint] instance]]
    if {$side in {west east} && [dict exists $register_latency $name]} { dict set port_registers $side $name 1 }
  }
}
puts "report_handoff: [dict size [dict get $port_registers west]] west and [dict size [dict get $port_registers east]] east port registers"

# Collect the latency figures by clock and group
proc spread {times} {
  if {![llength $times]} { return {} }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}
set rows {}
foreach clock $clocks {
  set groups [dict create registers {} "west port registers" {} "east port registers" {} "SRAM clock pins" {}]
  dict for {name entry} $register_latency {
    lassign $entry owner time
    if {$owner ne $clock} continue
    dict lappend groups registers $time
    foreach side {west east} {
      if {[dict exists $port_registers $side $name]} { dict lappend groups "$side port registers" $time }
    }
  }
  dict for {pin entry} $sram_pins {
    lassign $entry owner time
    if {$owner eq $clock} { dict lappend groups "SRAM clock pins" $time }
  }
  dict for {group times} $groups {
    if {[llength $times]} { lappend rows [list $clock $group {*}[spread $times]] }
  }
  if {![llength [dict get $groups registers]]} { lappend problems "no register is clocked by $clock" }
}

# Check each section
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {![dict size $sram_pins]} { lappend problems "no SRAM clock pin is clocked" }
if {[dict size $sram_pins] != $macro_count} {
  lappend problems "[dict size $sram_pins] of $macro_count SRAM clock pins are clocked"
}
foreach side {west east} {
  if {![dict size [dict get $port_registers $side]]} { lappend problems "no port register found on the $side edge" }
}
if {![dict size $output_clocks]} { lappend problems "no output port has a clocked arrival" }
if {![llength $inputs]} { lappend problems "no input port" }
if {![llength $outputs]} { lappend problems "no output port" }

# Write the latency report
set reports $build/reports
if {[info exists ::env(REPORTS)]} { set reports $::env(REPORTS) }
file mkdir $reports
set file_name $reports/handoff_latency_$corner.rpt
set report [open $file_name w]
set stamp [clock format [file mtime $database] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
puts $report "Hand-off clock latency, $corner corner"
puts $report ""
puts $report "Database     $database ($stamp)"
puts $report "Mode         $mode, core_clk at $period ps"
puts $report "Parasitics   $parasitics"
puts $report "Latency is the propagated clock arrival from the clock port, midway between the early and late"
puts $report "arrival under the 5% derates. Times in ps."
puts $report ""
puts $report "Clock latency"
puts $report [format "%-10s %-22s %7s %8s %8s %8s" Clock Sinks Count Min Mean Max]
foreach row $rows {
  lassign $row clock group count low mean high
  puts $report [format "%-10s %-22s %7d %8.1f %8.1f %8.1f" $clock $group $count $low $mean $high]
}
puts $report ""
puts $report "SRAM clock pins"
puts $report [format "%-48s %-10s %8s" Pin Clock Latency]
foreach pin [lsort -dictionary [dict keys $sram_pins]] {
  lassign [dict get $sram_pins $pin] clock time
  puts $report [format "%-48s %-10s %8.1f" $pin $clock $time]
}
puts $report ""
puts $report "Clock to output, from the clock edge at its port to the output port"
puts $report [format "%-20s %-6s %-10s %8s %8s" Port Side Clock Late Early]
set unclocked {}
foreach port $outputs {
  set pin [sta::get_port_pin_error port [get_ports $port]]
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  if {![dict exists $output_clocks $port] || [string match *INF* $late]} {
    lappend unclocked $port
    puts $report [format "%-20s %-6s %-10s %8s %8s" $port [dict get $sides $port] none - -]
    continue
  }
  set clock [join [dict keys [dict get $output_clocks $port]] ,]
  puts $report [format "%-20s %-6s %-10s %8.1f %8.1f" $port [dict get $sides $port] $clock $late $early]
}
if {[llength $unclocked]} {
  puts $report ""
  puts $report "[llength $unclocked] outputs have no clocked path in mode $mode: [join $unclocked { }]"
}
close $report
puts "report_handoff: wrote $file_name"

# Write the fanout report
set file_name $reports/handoff_fanout.rpt
set report [open $file_name w]
puts $report "Hand-off port fanout"
puts $report ""
puts $report "Database     $database ($stamp)"
puts $report ""
puts $report "Input ports"
puts $report [format "%-20s %-6s %5s  %s" Port Side Loads "First-stage cells"]
foreach port $inputs {
  set net [[$block findBTerm $port] getNet]
  set cells {}
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      incr loads
      dict incr cells [[[$iterm getInst] getMaster] getName]
    }
  }
  set names {}
  dict for {cell count} $cells { lappend names [expr {$count > 1 ? "$cell x$count" : $cell}] }
  if {!$loads} { set names unconnected }
  puts $report [format "%-20s %-6s %5d  %s" $port [dict get $sides $port] $loads [join $names {, }]]
}
puts $report ""
puts $report "Output ports"
puts $report [format "%-20s %-6s %-44s %s" Port Side Driver Cell]
foreach port $outputs {
  set net [[$block findBTerm $port] getNet]
  set driver "none"
  set cell "-"
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [plain [[$iterm getInst] getName]]
        set cell [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if {$driver eq "none"} { lappend problems "output $port has no driver" }
  puts $report [format "%-20s %-6s %-44s %s" $port [dict get $sides $port] $driver $cell]
}
close $report
puts "report_handoff: wrote $file_name"

# Judge
foreach problem $problems { puts "FAIL: $problem" }
if {[llength $problems]} { exit 1 }
puts "PASS: every section of the hand-off reports has entries"
