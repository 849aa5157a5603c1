# Flop fanout report

# A load is a cell pin or a port on the flop output's net, as in scripts/check_fanout.tcl.
foreach name {DB STAGE REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: set $name"
    exit 1
  }
}
set database $::env(DB)
if {![file exists $database]} {
  puts "FAIL: database $database not found"
  exit 1
}
puts "report_fanout: $::env(STAGE) database $database"
read_db $database
set block [ord::get_db_block]

# Count the loads of every flop output
set flops 0
set drivers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} continue
  incr flops
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    lappend drivers [list $loads [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] \
      [$master getName] [string map {\\ {}} [$net getName]]]
  }
}
if {!$flops || ![llength $drivers]} {
  puts "FAIL: no flop with a connected output in $database"
  exit 1
}
set drivers [lsort -integer -decreasing -index 0 [lsort -index 1 $drivers]]

# Write the table
set stamp [clock format [file mtime $database] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
set report [open $::env(REPORT) w]
puts $report "stage $::env(STAGE)"
puts $report "database $database ($stamp)"
puts $report "flops $flops"
puts $report "largest [lindex $drivers 0 0]"
foreach driver [lrange $drivers 0 9] {
  puts $report "driver [join $driver { }]"
}
close $report
puts "report_fanout: $flops flops, largest fanout [lindex $drivers 0 0] ([lindex $drivers 0 1]), wrote $::env(REPORT)"
