# Hold buffer count check

# usage: openroad -no_init -exit scripts/check_hold_buffers.tcl with env DB and optional MAX_COUNT
set db_file $::env(DB)
set max_count 2200
if {[info exists ::env(MAX_COUNT)]} {
  set max_count $::env(MAX_COUNT)
}
if {![file exists $db_file]} {
  puts "FAIL: database $db_file not found"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  puts "FAIL: no instance in $db_file"
  exit 1
}

# Count the cells that hold repair inserted
# repair_timing -hold names each of its cells holdN, in the tree stage, at global route and in the timing ECO.
set count 0
set by_master [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr count
  dict incr by_master [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $by_master]] {
  puts [format "%-24s %6d" $master [dict get $by_master $master]]
}
if {$count > $max_count} {
  puts "FAIL: $count hold buffers, more than $max_count"
  exit 1
}
puts "PASS: $count hold buffers, at most $max_count"
