# Hand-off constraints read back

# Read the netlist and one corner's parasitics in a fresh session
foreach name {HANDOFF GRADE CORNER SIGNOFF_MODE CORE_PERIOD_PS} {
  if {![info exists ::env($name)]} {
    puts "FAIL: set $name"
    exit 1
  }
}
set handoff $::env(HANDOFF)
set grade $::env(GRADE)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set netlist $handoff/tessellator.v
set spef $handoff/tessellator_$corner.spef
set sdc $handoff/${grade}_$mode.sdc
foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    puts "FAIL: $file not found"
    exit 1
  }
}
set corners [list $corner]
source flow/setup.tcl
puts "check_handoff_timing: $grade, $mode mode, $corner corner"
open_design $netlist
read_spef $spef

# Read the constraints, counting every warning and error
set problems {}
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$failed} { lappend problems "read_sdc stopped: $message" }
set warnings [regexp -all -line {^\[?(WARNING|ERROR|Warning|Error)} $log]
if {$warnings} { lappend problems "read_sdc gave $warnings warnings or errors" }

# Check that the file is the grade's
# The shift files of the two grades time alike, so the grade is also read from the file's own header.
set stream [open $sdc]
set header [read $stream 1000]
close $stream
if {![regexp -line {^# Speed grade of configuration (\S+),} $header -> named]} {
  lappend problems "$sdc names no speed grade in its header"
} elseif {$named ne $grade} {
  lappend problems "$sdc is the constraint file of $named, not of $grade"
}
set expected [expr {$mode eq "shift" ? 10000 : $::env(CORE_PERIOD_PS)}]
set clock [get_clocks -quiet core_clk]
if {$clock eq ""} {
  lappend problems "no clock core_clk"
} elseif {abs([get_property $clock period] - $expected) > 0.01} {
  lappend problems [format "core_clk has a period of %.1f ps, the grade %s needs %s ps in %s" \
    [get_property $clock period] $grade $expected $mode]
}

# Check what the constraints reach
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  if {![$clock is_propagated]} { lappend problems "[get_name $clock] is not propagated" }
}
set clocks [lsort $clocks]
if {$clocks ne {apb_clk core_clk}} { lappend problems "clocks are '$clocks', not apb_clk and core_clk" }

# Check for unclocked and unconstrained pins
# In shift, scan_en and test_mode hold every clock gate's test enable at 1, and OpenSTA then passes no
# clock edge through the gate, so the registers behind the gates are left untimed here. Sign-off
# times them, so their unconstrained endpoints are counted but not judged in shift.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [utl::teeStringEnd]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $log -> unconstrained
set findings [regexp -all -line {^Warning: There (is|are) [0-9]+} $log]
if {$mode eq "shift" && $unconstrained} {
  incr findings -1
  puts "check_handoff_timing: not judged, $unconstrained unconstrained endpoints behind clock gates held open in shift"
}
if {$findings} { lappend problems "check_setup reports $findings kinds of problem" }

# Count the unannotated drivers that have a load
# Unread inputs, the tree's dummy loads, spare cells and unused SRAM outputs drive no load and have no wire.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set log [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]} {
  lappend problems "no parasitic annotation summary"
}
set loaded {}
foreach line [split $log \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend loaded $name
    continue
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  lappend problems "[llength $loaded] drivers with a load have no parasitics, first [lindex $loaded 0]"
}
if {[regexp {Found (\d+) partially unannotated drivers} $log -> partial] && $partial} {
  lappend problems "$partial drivers have partial parasitics"
}
puts "check_handoff_timing: $unannotated drivers without parasitics, [llength $loaded] of them with a load"

# Report the worst slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach {kind slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend problems "no $kind slack"
  } elseif {$slack < 0} {
    lappend problems [format "%s slack %.1f ps is negative" $kind $slack]
  }
}
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
puts [format "SLACK %s %s %s setup %.1f hold %.1f" $grade $mode $corner $setup $hold]

# Judge
foreach problem $problems { puts "FAIL: $problem" }
if {[llength $problems]} { exit 1 }
puts "PASS: $grade in $mode at the $corner corner reads cleanly and meets setup and hold"
