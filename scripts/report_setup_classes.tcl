# Setup endpoints by path class

# Each func endpoint below BELOW_PS (0 ps unless set) goes to the first class that matches. The report
# stops on an endpoint that no class takes or a slack it can't read, so none is left out.
foreach name {DB CORE_PERIOD_PS OUT} {
  if {![info exists ::env($name)]} { puts "FAIL: env $name is not set"; exit 1 }
}
set corner slow
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set corners [list $corner]
source flow/setup.tcl
if {![file exists $::env(DB)]} { puts "FAIL: database $::env(DB) not found"; exit 1 }
open_design $::env(DB)
set ::clock_tree_built 1
set_layers
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} { puts "FAIL: parasitics $::env(SPEF) not found"; exit 1 }
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
read_constraints
set period $::env(CORE_PERIOD_PS)
set below 0
if {[info exists ::env(BELOW_PS)]} { set below $::env(BELOW_PS) }

file mkdir $::env(OUT)
set report [open $::env(OUT)/setup_classes.txt w]
set table [open $::env(OUT)/setup_endpoints.tsv w]
proc say {text} { puts $::report $text; puts $text }

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[.]} $name -> unit]} { return $unit }
  return top
}
proc is_macro_pin {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

set classes {gate_enable patch_ready point_tri_outputs patch_inputs ready_inputs decision_loop sram_read sram_write
  in_unit unit_to_unit}
proc classify {start end} {
  set sname [get_full_name $start]
  set ename [get_full_name $end]
  if {![$end is_top_level_port]} {
    set master [[[sta::sta_to_db_inst [$end instance]] getMaster] getName]
    if {[string match ICG* $master] && [get_name [$end port]] eq "ENA"} { return gate_enable }
  }
  if {$ename eq "patch_ready"} { return patch_ready }
  if {[$end is_top_level_port]} { return point_tri_outputs }
  if {[$start is_top_level_port] && [string match patch_* $sname]} { return patch_inputs }
  if {[$start is_top_level_port] && $sname in {point_ready tri_ready}} { return ready_inputs }
  if {[string match {u_stitcher.decide*} $ename]} { return decision_loop }
  if {[is_macro_pin $start]} { return sram_read }
  if {[is_macro_pin $end]} { return sram_write }
  set su [unit_of $sname]
  set eu [unit_of $ename]
  if {$su eq $eu} { return in_unit }
  return unit_to_unit
}

# Cells by threshold and drive, wire share and macro clock-to-output of one path
proc describe {path_end} {
  set points [get_property $path_end points]
  set cell_delay 0.0
  set wire_delay 0.0
  set macro_delay ""
  set vts {}
  set sizes {}
  set previous ""
  set previous_inst ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq "" && [is_macro_pin $pin]} {
      # A macro's path starts at its output pin, so its clock-to-output is taken from its clock pin,
      # once the path's points are read
      set macro_start [list [get_full_name [$pin instance]] \
        [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] $arrival]
    }
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[$pin is_top_level_port] || $previous_inst eq "" || [$pin instance] ne $previous_inst} {
        set wire_delay [expr {$wire_delay + $step}]
      } else {
        set cell_delay [expr {$cell_delay + $step}]
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock]} {
          set macro_delay [format "%s %.1f ps" [$master getName] $step]
        } elseif {[regexp {^([A-Za-z0-9]+?)(x[0-9p]+)?_ASAP7_75t_(\w+)$} [$master getName] -> base drive vt]} {
          dict incr vts $vt
          dict incr sizes [expr {$drive eq "" ? "-" : $drive}]
        }
      }
    }
    set previous $arrival
    set previous_inst [expr {[$pin is_top_level_port] ? "" : [$pin instance]}]
  }
  if {[info exists macro_start]} {
    lassign $macro_start inst_name master start_arrival
    set clock_arrival [get_property [get_pins $inst_name/clk] arrival_max_rise]
    set macro_delay [format "%s %.1f ps" $master [expr {$start_arrival - $clock_arrival}]]
  }
  set total [expr {$cell_delay + $wire_delay}]
  set share [expr {$total > 0 ? 100.0 * $wire_delay / $total : 0.0}]
  set text [format "cells %.1f ps, wire %.1f ps (%.0f%%); by threshold %s; by drive %s" $cell_delay $wire_delay \
    $share [lsort -stride 2 $vts] [lsort -stride 2 $sizes]]
  if {$macro_delay ne ""} { append text "; macro clock-to-output $macro_delay" }
  return $text
}

say "Setup endpoints below $below ps by class in func at $corner, core_clk at $period ps; [sta::time_sta_ui [sta::worst_slack_cmd max]] ps worst"
say "Database $::env(DB), parasitics $parasitics"
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $below]
set counts {}
set tns {}
set worst {}
set histogram {}
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} { puts "FAIL: unread slack '$slack' at [get_full_name $end]"; exit 1 }
  set class [classify $start $end]
  if {$class ni $classes} { puts "FAIL: no class for [get_full_name $end]"; exit 1 }
  dict incr counts $class
  set miss [expr {min($slack, 0.0)}]
  dict set tns $class [expr {[dict exists $tns $class] ? [dict get $tns $class] + $miss : $miss}]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
  set bin [expr {int(floor($slack / 10.0)) * 10}]
  dict incr histogram $bin
  puts $table [format "%s\t%s\t%s\t%.2f" $class [get_full_name $start] [get_full_name $end] $slack]
}
close $table
say "[llength $path_ends] endpoints below $below ps"
say ""
say [format "%-18s %9s %11s %10s  %s" class endpoints "TNS (ps)" "worst" "worst path"]
foreach class $classes {
  if {![dict exists $counts $class]} {
    say [format "%-18s %9d %11.1f %10s" $class 0 0 "-"]
    continue
  }
  lassign [dict get $worst $class] slack start end
  say [format "%-18s %9d %11.1f %10.1f  %s -> %s" $class [dict get $counts $class] [dict get $tns $class] $slack \
    [get_full_name $start] [get_full_name $end]]
}
say ""
# Each class's worst path is searched again here: a pin's arrival, which describe reads, can free the
# path objects of an earlier search, and reading a freed one crashed the timer.
say "Worst path of each class"
foreach class $classes {
  if {![dict exists $worst $class]} continue
  lassign [dict get $worst $class] slack start end
  set again [find_timing_paths -path_delay max -from $start -to $end -group_path_count 1 -endpoint_path_count 1]
  if {![llength $again]} { puts "FAIL: no path again from [get_full_name $start] to [get_full_name $end]"; exit 1 }
  say "  $class: [describe [lindex $again 0]]"
}
say ""
say "Slack histogram (10 ps bins, lower edge)"
foreach bin [lsort -integer [dict keys $histogram]] {
  say [format "  %5d ps %6d" $bin [dict get $histogram $bin]]
}

# The decision loop on its own
say ""
set loop [find_timing_paths -path_delay max -through [get_pins {u_stitcher.decide*/QN}] \
  -to [get_pins {u_stitcher.decide*/D}] -group_path_count 1 -endpoint_path_count 1]
if {![llength $loop]} { puts "FAIL: no path from decide to decide"; exit 1 }
set path_end [lindex $loop 0]
say [format "Decision loop: %s -> %s, slack %.1f ps; %s" [get_full_name [get_property $path_end startpoint]] \
  [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] [describe $path_end]]
close $report
