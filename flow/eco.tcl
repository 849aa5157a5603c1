# Tessellator timing ECO on the routed database

set corners {slow fast}
source flow/setup.tcl
file delete $build/5_3_eco.odb $build/5_3_eco.txt
open_design $build/5_2_route.odb
set block [ord::get_db_block]
set_layers
stamp "eco start"

# Annotate the routed wires
# Setup and hold after detailed route differ from the global-route estimate, mostly in clock skew, so the
# repair reads the detailed route's extraction. Extracting here would drop the router's patches from the
# database that is routed again, and the router then met 683,895 markers within 30% of its first pass.
foreach corner $corners {
  read_spef -corner $corner $build/objects/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints
free_mode_pins
set_dont_use $dont_use
stamp "annotated"

# Hold margin, 1 ps unless ECO_HOLD_MARGIN gives one
# The routed extraction here gives sign-off's FF hold slack, and the margin covers the TT corner,
# which this stage does not time.
set hold_margin 1
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set hold_margin $::env(ECO_HOLD_MARGIN) }

# Count the endpoints that routing left below zero, or below the hold margin
proc worst_slack_of {delay} {
  set worst inf
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc endpoints_below {delay margin} {
  llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 1e-6}]]
}
set setup_count [endpoints_below max 0]
set hold_count [endpoints_below min $hold_margin]
puts [format "ECO: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack_of max] [worst_slack_of min]]
puts "ECO: $setup_count setup endpoints below 0 ps, $hold_count hold endpoints below $hold_margin ps"

# Find the nets over the slew limit
# Global route's estimate can leave a long net a few ps under the limit that its routed wire then
# breaks (a BUFx2 on the scan enable of 24 clock gates read 326 ps against 320 in the first trial).
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -no_line_splits
  set text [utl::teeStringEnd]
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} { utl::error FLW 80 "slew report names $pin, which has no net" }
    dict set nets [get_full_name $net] 1
  }
  return [dict keys $nets]
}
set slew_nets [slew_violators]
set slew_count [llength $slew_nets]
puts "ECO: $slew_count nets over the slew limit"

# Tell the final stage which database to take
proc write_result {text} {
  set file [open $::build/5_3_eco.txt w]
  puts $file $text
  close $file
}

# Stop here when there is nothing to mend
if {!$setup_count && !$hold_count && !$slew_count} {
  puts "ECO: no setup violation, no hold slack below $hold_margin ps and no slew violation after routing, nothing changed, the final stage takes 5_2_route.odb"
  write_result "unchanged: the final stage takes 5_2_route.odb"
  stamp "eco end"
  exit
}

# Take out the fillers
# A final database holds filler cells, which leave no site for a new cell. The final stage fills the rows
# again.
remove_fillers

# Note every net's pins and every cell's place and master
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set places {}
set masters {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Slow the hold paths by threshold first
# A cell swapped for its twin of a higher threshold keeps its footprint and pins, so its wires stay as
# routed. A swap stays only if the endpoint gains and setup stays at 0 ps or more.
proc slower_twin {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set twin [string range $master 0 end-[string length $from]]$to
      if {[llength [get_lib_cells -quiet */$twin]]} { return $twin }
    }
  }
  return ""
}
set swapped {}
proc hold_slack_at {pin} {
  set worst inf
  foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
if {$hold_count && !$setup_count} {
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [expr {$hold_margin - 1e-6}]]
    if {![llength $paths]} break
    # Read the paths before any swap, which leaves the path objects stale
    set work {}
    foreach path $paths {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        lappend cells $cell
      }
      lappend work [list [get_property $path endpoint] $cells]
    }
    set gained 0
    foreach item $work {
      lassign $item endpoint cells
      foreach cell $cells {
        set inst_name [get_full_name $cell]
        if {[dict exists $swapped $inst_name]} continue
        set master [get_property $cell ref_name]
        set twin [slower_twin $master]
        if {$twin eq ""} continue
        set hold_before [hold_slack_at $endpoint]
        replace_cell $inst_name [lindex [get_lib_cells */$twin] 0]
        set hold_after [hold_slack_at $endpoint]
        if {$hold_after > $hold_before && [worst_slack_of max] >= 0} {
          dict set swapped $inst_name "$master to $twin"
          incr gained
          if {$hold_after >= $hold_margin} break
        } else {
          replace_cell $inst_name [lindex [get_lib_cells */$master] 0]
        }
      }
    }
    puts "ECO: threshold round $round, [llength $paths] hold endpoints, $gained cells swapped"
    if {!$gained} break
  }
  dict for {name change} $swapped { puts "ECO: swapped $name $change" }
  set setup_count [endpoints_below max 0]
  set hold_count [endpoints_below min $hold_margin]
  puts [format "ECO: after %d swaps, worst setup slack %.1f ps, worst hold slack %.1f ps" [dict size $swapped] \
    [worst_slack_of max] [worst_slack_of min]]
  stamp "thresholds swapped"
}

# Write the swaps alone when they suffice or when ECO_ROUTE=0 bars new cells
set route_new [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) ne "0"}]
if {!$route_new || (!$setup_count && !$hold_count && !$slew_count)} {
  if {$setup_count || $hold_count || $slew_count} {
    puts "ECO: $setup_count setup and $hold_count hold endpoints and $slew_count slew nets still miss; ECO_ROUTE=0 bars new cells"
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -slack_max [expr {$hold_margin - 1e-6}] \
      -format end
  }
  if {[dict size $swapped]} {
    write_db $build/5_3_eco.odb
    write_result "changed: the final stage takes 5_3_eco.odb"
    puts "ECO: [dict size $swapped] cells swapped for their twins, no net routed again"
  } else {
    write_result "unchanged: the final stage takes 5_2_route.odb"
    puts "ECO: nothing changed, the final stage takes 5_2_route.odb"
  }
  stamp "eco end"
  exit
}

# Repair only the endpoints that miss
# Port nets are kept as routed. A hold buffer between scan_in[0] and its input buffer sent the port net
# along the die's bottom edge, where it shorted 12 times with the neighbouring pins' wires and no
# iteration of the router mended it.
set port_nets [lsort -unique [lmap bterm [$block getBTerms] { [$bterm getNet] getName }]]
set_dont_touch [get_nets $port_nets]
global_route -start_incremental
if {$setup_count} {
  repair_timing -setup -setup_margin 0
  stamp "setup repaired"
}
if {$hold_count} {
  repair_timing -hold -hold_margin $hold_margin
  stamp "hold repaired"
}
unset_dont_touch [get_nets $port_nets]

# Give each net over the slew limit a stronger driver
# The driver takes the next drive of its own cell and threshold until its net meets the limit.
foreach name [slew_violators] {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} { utl::error FLW 81 "net $name has [llength $driver] drivers" }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![regexp {^([A-Z0-9]+)x([0-9p]+)(f?)_ASAP7_75t_(\w+)$} $master -> base drive fast vt]} {
    utl::error FLW 82 "no stronger twin for $master on net $name"
  }
  set stronger {}
  foreach lib_cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
    set candidate [get_name $lib_cell]
    if {![regexp "^${base}x(\[0-9\]+)(f?)_ASAP7_75t_$vt\$" $candidate -> size]} continue
    if {$size > [string map {p .} $drive]} { lappend stronger [list $size $candidate] }
  }
  set fixed 0
  foreach item [lsort -real -index 0 $stronger] {
    set candidate [lindex $item 1]
    replace_cell [get_full_name $cell] [lindex [get_lib_cells */$candidate] 0]
    if {$name ni [slew_violators]} {
      puts "ECO: net $name over the slew limit, driver [get_full_name $cell] $master to $candidate"
      set fixed 1
      break
    }
  }
  if {!$fixed} { utl::error FLW 83 "no drive of $master brings net $name under the slew limit" }
}

# Legalize the new and resized cells only
# Every other placed cell is locked, so that legalization moves no cell whose wires are routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName] && ![dict exists $swapped [string map {\\ {}} $name]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# List what changed
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name [dict get $masters $name] to [[$inst getMaster] getName]"
  }
}
set removed [lmap name [dict keys $masters] { if {[$block findInst $name] ne "NULL"} continue; set name }]
foreach line $added { puts "ECO: added $line" }
foreach line $resized { puts "ECO: resized $line" }
foreach line $removed { puts "ECO: removed $line" }

# Find the nets to route again
# Nets with new or lost pins and nets of moved or resized cells lose their wires.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]
      && ([dict get $masters $name] eq [[$inst getMaster] getName] || [dict exists $swapped [string map {\\ {}} $name]])} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
puts "ECO: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed, [dict size $touched] nets to route again"
foreach name [lsort [dict keys $touched]] { puts "ECO: routed again $name" }
if {![dict size $touched]} {
  puts "ECO: repair changed nothing, the final stage takes 5_2_route.odb"
  write_result "unchanged: the final stage takes 5_2_route.odb"
  stamp "eco end"
  exit
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
global_connect

# Write the rewired database and the nets to route
# A touched net left with one pin or none needs no wire, and the router would not route it.
set rewired $build/objects/5_3_eco_rewired.odb
set nets_file $build/objects/5_3_eco_nets.txt
write_db $rewired
set routed_nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { lappend routed_nets $name }
}
set file [open $nets_file w]
puts $file [join $routed_nets \n]
close $file
puts "ECO: [llength $routed_nets] nets to route in $nets_file"
stamp "rewired"

# Route the touched nets alone
# The router works on a DEF copy in which the touched nets are the only signal nets and every other wire
# within 15 um of them is an obstruction, so no other net is ripped up. A detailed_route on the whole
# database rerouted the block and left markers on nets that the ECO had not touched.
proc run_step {args} {
  flush stdout
  if {[catch {exec {*}$args >@ stdout 2>@ stderr} message]} {
    utl::error FLW 62 "ECO step failed ($message): [join $args]"
  }
}
set scratch $build/objects/5_3_eco_route
file delete -force $scratch $build/objects/5_3_eco.spef
set ::env(ECO_SCRATCH) $scratch
set threads [thread_count]
run_step openroad -python -no_init -threads $threads scripts/eco_route.py prepare $rewired $nets_file $scratch
run_step openroad -no_init -threads $threads -exit scripts/eco_route.tcl
run_step openroad -python -no_init -threads $threads scripts/eco_route.py splice $rewired $nets_file $scratch \
  $build/5_3_eco.odb
stamp "routed"

# Time the paths through the touched nets on the extracted result
run_step openroad -no_init -threads $threads -exit flow/eco_timing.tcl
write_result "changed: the final stage takes 5_3_eco.odb"
stamp "eco end"
