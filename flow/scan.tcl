# Tessellator scan chains and spare cells
#
# Sourced by flow/place.tcl after global placement. The scan flops are already in place (SDFH, scan input
# tied to the flop's own QN), so this file only orders them into chains by location and wires the chains.
# flow/cts.tcl sources it again to order each chain along the built tree.

# Clock domain of a register
# Follows the clock pin up through buffers, inverters and clock gates to a clock port.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    switch -glob -- [$master getName] {
      BUF* - INV* - HB* { set pin A }
      ICG* { set pin CLK }
      default { return "" }
    }
    set net [[[$driver getInst] findITerm $pin] getNet]
  }
  return ""
}

# Registers that a net reaches through buffers and inverters
proc registers_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return $found
}

# Synchronizer stages
# A stage is a scan flop of a tess_sync whose output reaches another stage of the same synchronizer. The
# stage that it feeds follows it directly in the chain, so that every stage but the last feeds nothing
# but the next and no chain ends inside a synchronizer.
proc synchronizer_pairs {} {
  set follows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(.*_sync)\.stage} $name -> sync]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach next [registers_behind [[$inst findITerm QN] getNet]] {
      if {[string first $sync.stage [string map {\\ {}} [$next getName]]] == 0} {
        dict set follows $inst $next
      }
    }
  }
  return $follows
}

# Order a strip of registers as a loop that starts and ends at the south edge
# The strip's west half is walked north in bands, the east half south, each band alternating direction.
proc loop_order {insts} {
  set band 4.32
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set points [lsort -real -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set bands {}
    foreach point $part {
      dict lappend bands [expr {int([lindex $point 2] / $band)}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$side eq "east"} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$flip} { set row [lreverse $row] }
      set flip [expr {!$flip}]
      foreach point $row { lappend order [lindex $point 0] }
    }
  }
  return $order
}

# Place a new cell at a point, to be legalized later
proc place_new {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Registers by domain
  set domains {core_clk {} apb_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port_of $inst]
    if {![dict exists $domains $port]} {
      utl::error FLW 50 "[$inst getName]: clock not traced to core_clk or apb_clk"
    }
    dict lappend domains $port $inst
  }

  set follows [synchronizer_pairs]
  puts "Scan: [dict size $follows] synchronizer first stages, each followed by its second stage"
  set seconds [dict values $follows]

  # Chains 0 to 6: core_clk registers in seven strips of equal count, west to east
  set die_x [expr {double([[$block getDieArea] dx]) / $dbu}]
  set core [dict get $domains core_clk]
  set keyed {}
  foreach inst $core {
    if {$inst in $seconds} continue
    lappend keyed [list $inst [lindex [$inst getLocation] 0]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set count [llength $keyed]
  set chains {}
  for {set chain 0} {$chain < 7} {incr chain} {
    set from [expr {$chain * $count / 7}]
    set to [expr {($chain + 1) * $count / 7 - 1}]
    set strip {}
    foreach item [lrange $keyed $from $to] { lappend strip [lindex $item 0] }
    lappend chains [loop_order $strip]
  }
  # Chain 7: apb_clk registers
  set apb {}
  foreach inst [dict get $domains apb_clk] {
    if {$inst ni $seconds} { lappend apb $inst }
  }
  lappend chains [loop_order $apb]

  # Put each second stage after its first stage
  set ordered {}
  foreach chain $chains {
    set out {}
    foreach inst $chain {
      lappend out $inst
      set stage $inst
      while {[dict exists $follows $stage]} {
        set stage [dict get $follows $stage]
        lappend out $stage
      }
    }
    lappend ordered $out
  }

  # Wire the chains
  # SDFH has only QN, so each link inverts; the shift test accounts for it.
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
  set total 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set insts [lindex $ordered $chain]
    set domain [expr {$chain < 7 ? "core_clk" : "apb_clk"}]
    foreach inst $insts {
      if {[clock_port_of $inst] ne $domain} { utl::error FLW 51 "chain $chain mixes domains at [$inst getName]" }
    }
    # Scan input port through its own buffer
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    set first [lindex $insts 0]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    lassign [$first getLocation] x y
    place_new $buffer $x $y
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect $buffered
    # Links
    set previous $first
    foreach inst [lrange $insts 1 end] {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
      set previous $inst
    }
    # Scan output port: its output buffer leaves the tie cell and takes the last QN
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_buffer [[$out_net getFirstOutput] getInst]
    set tie_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect [[$previous findITerm QN] getNet]
    if {[llength [$tie_net getITerms]] == 1} {
      set tie [[$tie_net getFirstOutput] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    if {[dict exists $follows $previous]} { utl::error FLW 52 "chain $chain ends on a synchronizer's first stage" }
    puts [format "Scan chain %d (%s): %d registers, %s to %s" $chain $domain [llength $insts] \
      [$first getName] [$previous getName]]
    incr total [llength $insts]
  }
  set scanned [expr {[llength [dict get $domains core_clk]] + [llength [dict get $domains apb_clk]]}]
  if {$total != $scanned} { utl::error FLW 53 "chains hold $total of $scanned scan flops" }
  puts "Scan: $total registers in 8 chains"
}

# Trace the chains from the netlist
# Each chain is read back from its scan output through buffers to its scan input. A chain is returned as
# its head net (at the first register's scan input), its registers from first to last, and the cell that
# drives the scan output port.
proc scan_driver {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} { return [list flop $inst] }
    if {![string match BUF* $master] && ![string match HB* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc trace_scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_buffer [[$out_net getFirstOutput] getInst]
    set registers {}
    set net [[$out_buffer findITerm A] getNet]
    while 1 {
      set found [scan_driver $net]
      lassign $found kind what
      if {$kind eq "port" && $what eq "scan_in\[$chain\]"} break
      if {$kind ne "flop" || [llength $registers] > 100000} {
        utl::error FLW 55 "chain $chain breaks after [llength $registers] registers"
      }
      set registers [linsert $registers 0 $what]
      set net [[$what findITerm SI] getNet]
    }
    lappend chains [list [[[lindex $registers 0] findITerm SI] getNet] $registers $out_buffer]
  }
  return $chains
}

# Buffers in front of a scan input
proc link_buffers {net} {
  set buffers {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} break
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

# Clock gate above a register, or the clock port for an ungated one
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} { return [$cell getName] }
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} break
    set net [[$cell findITerm A] getNet]
  }
  utl::error FLW 56 "clock of [$inst getName] not traced to a clock gate or port"
}

# Check the chains against the stitching rules
# Every chain keeps the registers that it had, in one domain; each synchronizer's first stage is followed
# directly by its second stage, and no chain ends on a first stage.
proc check_scan_chains {members} {
  set follows [synchronizer_pairs]
  set chains [trace_scan_chains]
  set failures {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set registers [lindex $chains $chain 1]
    set names [lsort [lmap inst $registers {$inst getName}]]
    if {$names ne [lindex $members $chain]} {
      lappend failures "chain $chain holds [llength $names] registers, not the [llength [lindex $members $chain]] it had"
    }
    set domain [expr {$chain < 7 ? "core_clk" : "apb_clk"}]
    foreach inst $registers next [lrange $registers 1 end] {
      if {[clock_port_of $inst] ne $domain} { lappend failures "chain $chain: [$inst getName] is not in $domain" }
      if {![dict exists $follows $inst]} continue
      if {$next eq ""} {
        lappend failures "chain $chain ends on the synchronizer first stage [$inst getName]"
      } elseif {$next ne [dict get $follows $inst]} {
        lappend failures "chain $chain: [$inst getName] is followed by [$next getName], not its second stage"
      }
    }
  }
  foreach failure [lrange $failures 0 9] { puts "Scan check: $failure" }
  if {[llength $failures]} { utl::error FLW 57 "scan chains break [llength $failures] stitching rules" }
  puts "Scan check: 8 chains keep their registers and the synchronizer order"
}

# Chain members by name, in the order of the chains
proc scan_members {} {
  lmap chain [trace_scan_chains] { lsort [lmap inst [lindex $chain 1] {$inst getName}] }
}

# Stitch again by leaf net
# After the tree, each chain keeps its registers but walks them leaf net by leaf net. Neighbours on one
# leaf net share their clock edge, so their links need no hold buffer, while most links between leaf nets
# needed one. A synchronizer's second stage stays behind its first.
proc restitch_scan_chains {} {
  set block [ord::get_db_block]
  set follows [synchronizer_pairs]
  set seconds {}
  foreach second [dict values $follows] { dict set seconds $second 1 }
  set chains [trace_scan_chains]
  set members [lmap chain $chains { lsort [lmap inst [lindex $chain 1] {$inst getName}] }]

  set candidates {}
  set total_links 0
  set total_shared 0
  set chain 0
  foreach item $chains {
    lassign $item head registers out_buffer

    # Group the registers by leaf net
    set leaves {}
    set gate_of {}
    set arrival_of {}
    foreach inst $registers {
      if {[dict exists $seconds $inst]} continue
      set unit [list $inst]
      set stage $inst
      while {[dict exists $follows $stage]} {
        set stage [dict get $follows $stage]
        lappend unit $stage
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      lassign [$inst getLocation] x y
      dict lappend leaves $leaf [list $x $y $unit]
      if {![dict exists $gate_of $leaf]} {
        dict set gate_of $leaf [clock_gate_of $inst]
        dict set arrival_of $leaf [register_arrival [get_pins [$inst getName]/CLK]]
      }
    }

    # Walk the leaf nets, each one whole
    # From the scan input, the next leaf net is the one whose nearest register is closest, counting 1 um
    # for each ps by which its clock arrives after the current one's and 5 um less under the same clock
    # gate. A link into a later clock edge is what needs hold buffers, while an earlier one costs only
    # shift setup time, of which the 10 ns shift clock has plenty.
    set dbu [$block getDbUnitsPerMicron]
    lassign [[[$head getFirstOutput] getInst] getLocation] x y
    set gate ""
    set arrival inf
    set order {}
    while {[dict size $leaves]} {
      set best ""
      dict for {leaf units} $leaves {
        set distance inf
        foreach unit $units {
          set distance [expr {min($distance, abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y))}]
        }
        set cost [expr {double($distance) / $dbu + max(0.0, [dict get $arrival_of $leaf] - $arrival)}]
        if {[dict get $gate_of $leaf] eq $gate} { set cost [expr {$cost - 5}] }
        if {$best eq "" || $cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }
      set arrival [dict get $arrival_of $best]
      set gate [dict get $gate_of $best]
      set units [dict get $leaves $best]
      dict unset leaves $best
      while {[llength $units]} {
        set nearest 0
        set nearest_distance inf
        set index 0
        foreach unit $units {
          set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
          if {$distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
          }
          incr index
        }
        lassign [lindex $units $nearest] x y unit
        lappend order {*}$unit
        set units [lreplace $units $nearest $nearest]
      }
    }
    if {[llength $order] != [llength $registers]} {
      utl::error FLW 58 "chain $chain: [llength $order] of [llength $registers] registers ordered"
    }

    # Rewire the scan inputs and the scan output
    foreach inst $registers {
      foreach buffer [link_buffers [[$inst findITerm SI] getNet]] { dict set candidates [$buffer getName] 1 }
    }
    foreach buffer [link_buffers [[$out_buffer findITerm A] getNet]] { dict set candidates [$buffer getName] 1 }
    foreach inst $registers { [$inst findITerm SI] disconnect }
    set previous ""
    set shared 0
    foreach inst $order {
      if {$previous eq ""} {
        [$inst findITerm SI] connect $head
      } else {
        [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
        if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} { incr shared }
      }
      set previous $inst
    }
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect [[$previous findITerm QN] getNet]
    set links [expr {[llength $order] - 1}]
    puts [format "Scan chain %d: %d registers in %d leaf nets under %d gates, %d of %d links within a leaf net" \
      $chain [llength $order] [dict size $gate_of] [llength [lsort -unique [dict values $gate_of]]] $shared $links]
    incr total_links $links
    incr total_shared $shared
    incr chain
  }

  # Remove the buffers that drove only the old links
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name [dict keys $candidates] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getBTerms]] || [llength [$out getITerms]] > 1)} continue
      set in [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      if {$in ne "NULL" && ![llength [$in getBTerms]] && ![llength [$in getITerms]]} { odb::dbNet_destroy $in }
      dict unset candidates $name
      incr removed
      set again 1
    }
  }
  puts "Scan: $total_shared of $total_links links within a leaf net, $removed unloaded link buffers removed"
  check_scan_chains $members
}

# Spare cells
# A group of small gates, inputs tied low, every 30 um or so, kept from repair for later metal-only changes.
proc place_spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set group {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
    AO21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R}
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set columns 8
  set rows 4
  set count 0
  set spares {}
  set spare_nets {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
      set x [expr {int($x)}]
      set y [expr {int($y)}]
      set tie [odb::dbInst_create $block $tie_master spare_tie_${row}_$column]
      set low [odb::dbNet_create $block spare_low_${row}_$column]
      [$tie findITerm L] connect $low
      place_new $tie $x $y
      lappend spares $tie
      set index 0
      foreach cell $group {
        set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${row}_${column}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        place_new $inst $x $y
        lappend spares $inst
        incr index
        incr count
      }
      lappend spare_nets $low
    }
  }

  # Mark them only once they are on the supplies, since global_connect skips cells kept from change
  global_connect
  foreach inst $spares { $inst setDoNotTouch 1 }
  foreach net $spare_nets { $net setDoNotTouch 1 }
  puts "Spare cells: $count in [expr {$rows * $columns}] groups"
}
