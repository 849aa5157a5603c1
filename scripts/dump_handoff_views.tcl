# Hand-off abstract and Liberty pins

# usage: openroad -no_init -exit scripts/dump_handoff_views.tcl with env HANDOFF, GRADES and OUT
set handoff $::env(HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7
set lef $handoff/tessellator.lef
set libraries {}
foreach grade $::env(GRADES) {
  lappend libraries ${grade}_slow ${grade}_fast
}
if {![llength $libraries]} {
  puts "FAIL: GRADES names no speed grade"
  exit 1
}
foreach file [list $lef {*}[lmap library $libraries { string cat $handoff/$library.lib }]] {
  if {![file exists $file]} {
    puts "FAIL: $file not found"
    exit 1
  }
}
set out [open $::env(OUT) w]

# Read the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster tessellator]
if {$master eq "NULL"} {
  puts "FAIL: $lef has no macro tessellator"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} { format "%.4f" [expr {double($value) / $::dbu}] }
puts $out "size [microns [$master getWidth]] [microns [$master getHeight]]"
puts $out "class [$master getType]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}
foreach box [$master getObstructions] {
  puts $out [list obs [[$box getTechLayer] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts "dump_handoff_views: [llength [$master getMTerms]] pins in $lef"

# Read each timing view
foreach library $libraries {
  read_liberty $handoff/$library.lib
  set cell [get_lib_cells -quiet $library/tessellator]
  if {$cell eq ""} {
    puts "FAIL: $library.lib has no cell tessellator in a library $library"
    exit 1
  }
  set count 0
  foreach port [get_lib_pins $library/tessellator/*] {
    if {[$port is_bus]} continue
    puts $out [list lib $library [get_name $port] [get_property $port direction]]
    incr count
  }
  puts "dump_handoff_views: $count pins in $library.lib"
}
close $out
