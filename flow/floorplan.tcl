# Tessellator floorplan

source flow/setup.tcl
open_design $build/1_synth.v
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Frozen outline
# The 2:1 die is fixed from RTL freeze on, so a later netlist fits into it and only the utilization moves.
set die_width 232.74
set die_height 116.37
set margin 2.16
set site_width 0.054
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "Starting utilization %.1f%% of the core, macros included" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

# Place and lock a macro, returning its bottom edge
# place_macro puts the pins on M4 tracks, which can lift the macro past the core edge, so it then steps down one track.
set m4_pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
proc put_macro {name x y orient} {
  global site_width margin core_top dbu m4_pitch
  set x [expr {$margin + round(($x - $margin) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [[ord::get_db_block] findInst $name]
  if {[[$inst getBBox] yMax] > round($core_top * $dbu)} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y - $m4_pitch}]
    $inst setPlacementStatus LOCKED
  }
  return [expr {double([[$inst getBBox] yMin]) / $dbu}]
}

set core_top [expr {$margin + $core_height}]
set factor_buffer [macros_of fakeram7_128x64]
set ring_buffer [macros_of fakeram_256x128]
set index_cache [macros_of fakeram7_256x32]
if {[llength $factor_buffer] != 3 || [llength $ring_buffer] != 2 || [llength $index_cache] != 2} {
  utl::error FLW 10 "expected 3 fakeram7_128x64, 2 fakeram_256x128 and 2 fakeram7_256x32"
}

# Factor buffer
# Three macros stacked in one column centred on 18 to 27% of the core width, MY so that the pins face east.
set master [[$block findInst [lindex $factor_buffer 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set x [expr {$margin + 0.225 * $core_width - $width / 2}]
set y [expr {$core_top - $height}]
foreach name $factor_buffer {
  set bottom [put_macro $name $x $y MY]
  set y [expr {$bottom - 5.0 - $height}]
}

# Ring buffer
# Macro A in R0 faces the walker and macro B in MY faces the stitcher, back to back on 47 to 65%.
set master [[$block findInst [lindex $ring_buffer 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set x [expr {$margin + 0.56 * $core_width - $width}]
set y [expr {$core_top - $height}]
put_macro [lindex $ring_buffer 0] $x $y R0
put_macro [lindex $ring_buffer 1] [expr {$x + ceil($width / $site_width) * $site_width}] $y MY

# Index cache
# Both macros in one column on 81 to 85%, R0 so that the pins face west. The upper macro's first read pin
# lies 48 nm above its lower edge, where the lower macro's M4 obstruction would stand closer than the
# 72 nm that wide metal needs, so the two are ten M4 tracks apart instead of abutted.
set master [[$block findInst [lindex $index_cache 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set x [expr {$margin + 0.83 * $core_width - $width / 2}]
set y [expr {$core_top - $height}]
set index_gap [expr {10.0 * $m4_pitch / $dbu}]
foreach name $index_cache {
  set bottom [put_macro $name $x $y R0]
  set y [expr {$bottom - $index_gap - $height}]
}

# Rows, keep-outs and taps
# Rows stop 2.16 um beside and 2.7 um below each macro, which also closes the 5 um gaps in the factor buffer column.
set keepout_x 2.16
set keepout_y 2.7
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $keepout_x -halo_width_y $keepout_y

# Pins by side
constrain_pins
place_pins -hor_layers M4 -ver_layers M5

foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} {
    utl::error FLW 11 "pin [$bterm getName] is not placed"
  }
}

write_db $build/2_1_floorplan.odb
