# Floorplan and scan check

set build build/tessellator
if {[info exists ::env(BUILD)]} { set build $::env(BUILD) }
set floorplan_file $build/2_floorplan.odb
set placed_file $build/3_place.odb
if {[info exists ::env(PLACED)]} { set placed_file $::env(PLACED) }

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} { incr passed } else { incr failed }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

foreach file [list $floorplan_file $placed_file $build/1_1_yosys_canonicalize.rtlil] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}

# Open both databases
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
read_db $placed_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [expr {double($value) / $::dbu}] }
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts "Checking $placed_file against $floorplan_file"

# Frozen outline
# Both databases must have it, at the origin.
set die_width 232.74
set die_height 116.37
set fp_block [[$floorplan_db getChip] getBlock]
set fp_die [$fp_block getDieArea]
set frozen [list 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set die_ok [expr {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] eq $frozen &&
  [list [$fp_die xMin] [$fp_die yMin] [$fp_die xMax] [$fp_die yMax]] eq $frozen}]
verdict "die size" $die_ok [format "die %.3f x %.3f um, at the floorplan %.3f x %.3f um, frozen at %.3f x %.3f um" \
  [um [$die dx]] [um [$die dy]] [um [$fp_die dx]] [um [$fp_die dy]] $die_width $die_height]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect - 2) <= 0.002}] [format "width to height %.4f, 2:1 expected" $aspect]

# Utilization at the floorplan
# Reported only: the outline is fixed, so the utilization follows the netlist.
set area 0.0
foreach inst [$fp_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "Starting utilization %.2f%% of the core at the floorplan, macros included" \
  [expr {100 * $area / ($core_width * $core_height)}]]

# Macros by master
set expected {
  fakeram7_128x64 {3 0.18 0.27 {MY MY MY}}
  fakeram_256x128 {2 0.47 0.65 {R0 MY}}
  fakeram7_256x32 {2 0.81 0.85 {R0 R0}}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
dict for {master rule} $expected {
  lassign $rule count from to orients
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [[$inst getBBox] xMin] $inst] }
  }
  set found [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
  verdict "$master count" [expr {[llength $found] == $count}] "[llength $found] placed, $count expected"
  if {![llength $found]} continue

  # Orientation, west to east
  set actual [lmap inst $found {$inst getOrient}]
  if {$master eq "fakeram_256x128"} {
    set ok [expr {$actual eq $orients}]
  } else {
    set ok [expr {[lsort -unique $actual] eq [lindex $orients 0]}]
  }
  verdict "$master orient" $ok "$actual, expected $orients"

  # North edge
  # Every macro with no macro of its kind above it must sit at the core's north edge.
  set gaps {}
  foreach inst $found {
    set box [$inst getBBox]
    set covered 0
    foreach other $found {
      set b [$other getBBox]
      if {$other ne $inst && [$b xMin] < [$box xMax] && [$box xMin] < [$b xMax] && [$b yMin] >= [$box yMax]} { set covered 1 }
    }
    if {!$covered} { lappend gaps [format %.3f [um [expr {[$core yMax] - [$box yMax]}]]] }
  }
  set flush [expr {[tcl::mathfunc::min {*}$gaps] >= 0 && [tcl::mathfunc::max {*}$gaps] <= 0.05}]
  verdict "$master north" $flush "top macros [join $gaps {, }] um below the core's north edge"

  # Band
  set west [tcl::mathfunc::min {*}[lmap inst $found {[$inst getBBox] xMin}]]
  set east [tcl::mathfunc::max {*}[lmap inst $found {[$inst getBBox] xMax}]]
  set centre [expr {([um $west] + [um $east]) / 2 - [um [$core xMin]]}]
  set fraction [expr {$centre / $core_width}]
  verdict "$master band" [expr {$fraction >= $from && $fraction <= $to}] \
    [format "centre at %.1f%% of the core width, band %.0f to %.0f%%" [expr {100 * $fraction}] [expr {100 * $from}] [expr {100 * $to}]]
}

# Macros legal
# A legal macro lies in the core, is fixed, overlaps no other, sits on the site grid and has its M4 pins on tracks.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_pitch
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set outside 0
set overlaps 0
set off_grid 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { incr outside }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr outside }
  if {([$box xMin] - [$core xMin]) % $site_width} { incr off_grid }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$pin getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin) % $track_pitch} {
      incr off_grid
      break
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} { incr overlaps }
  }
}
verdict "macros legal" [expr {!$outside && !$overlaps && !$off_grid}] \
  "$outside outside the core or not fixed, [expr {$overlaps / 2}] overlapping pairs, $off_grid off the site grid or M4 tracks"

# Keep-outs
set keepout 2.0
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    set margin [expr {round($keepout * $dbu)}]
    if {[$box xMin] < [$m xMax] + $margin && [$m xMin] - $margin < [$box xMax] &&
        [$box yMin] < [$m yMax] + $margin && [$m yMin] - $margin < [$box yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keep-outs [expr {![llength $intruders]}] "[llength $intruders] cells within $keepout um of a macro [lrange $intruders 0 4]"

# Pins by side
set width [um [$die dx]]
set height [um [$die dy]]
set sides {
  patch_*     {west 0.25 0.75}
  point_*     {east 0.5 1.0}
  tri_*       {east 0.0 0.5}
  apb_*       {south 0.0 0.5}
  scan_*      {south 0.5 1.0}
  test_mode   {south 0.5 1.0}
  core_clk    {south 0.45 0.55}
  core_rst_n  {south 0.45 0.55}
}
set misplaced {}
set unmatched {}
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule {}
  dict for {pattern side} $sides {
    if {[string match $pattern $name]} { set rule $side; break }
  }
  if {$rule eq ""} {
    lappend unmatched $name
    continue
  }
  lassign $rule edge from to
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  switch $edge {
    west  { set ok [expr {[$box xMin] == [$die xMin] && $y >= $from * $height && $y <= $to * $height}] }
    east  { set ok [expr {[$box xMax] == [$die xMax] && $y >= $from * $height && $y <= $to * $height}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && $x >= $from * $width && $x <= $to * $width}] }
  }
  if {!$ok} { lappend misplaced $name }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] { dict set layers [[$pin_box getTechLayer] getName] 1 }
  }
}
verdict "pin sides" [expr {![llength $misplaced] && ![llength $unmatched]}] \
  "[llength $misplaced] off their side [lrange $misplaced 0 4], [llength $unmatched] without a side [lrange $unmatched 0 4]"

# Routing layers
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high {}
foreach layer [dict keys $layers] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} { lappend high $layer }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] { dict set supply_layers [[$pin_box getTechLayer] getName] 1 }
  }
}
set routing "signal M[$block getMinRoutingLayer] to M[$block getMaxRoutingLayer], clock M[$block getMinLayerForClock] to M[$block getMaxLayerForClock]"
verdict "routing layers" [expr {![llength $high] && [$block getMaxRoutingLayer] == $top_level &&
  [$block getMaxLayerForClock] <= $top_level && [dict keys $supply_layers] eq "M7"}] \
  "$routing, pins on [lsort [dict keys $layers]], supply pins on [dict keys $supply_layers], [llength $high] shapes above M7"

# Scan flops
# The reset synchronizers stay plain flops, found by their module in the canonical RTLIL.
set rtlil [open $build/1_1_yosys_canonicalize.rtlil]
set synchronizers [lmap {line path} [regexp -all -inline -line {^module \\tess_reset_sync\$[^.]+\.(\S+)$} [read $rtlil]] {set path}]
close $rtlil
set scan 0
set plain {}
set floating {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match SDFH* $master]} {
    incr scan
    if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} { lappend floating $name }
  } elseif {[string match DFF* $master] || [string match SDFL* $master] || [string match DH* $master] || [string match DL* $master]} {
    set kept 0
    foreach path $synchronizers {
      if {[string first $path. $name] == 0} { set kept 1 }
    }
    if {!$kept} { lappend plain $name }
  }
}
verdict "scan flops" [expr {$scan > 0 && ![llength $plain] && ![llength $floating]}] \
  "$scan scan flops, [llength $plain] other storage cells outside the reset synchronizers [lrange $plain 0 4], [llength $floating] with an open SE or SI"

# Utilization after placement
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "Placed utilization %.1f%% with taps and buffers" [expr {100 * $placed_area / ($core_width * $core_height)}]]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
