# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location
# ----------------------------------------------------------------------------

set block         [ord::get_db_block]
set chain_length  $::env(SCAN_CHAIN_LENGTH)
set scan_enable   [$block findNet scan_en]

# ============================================================================
# Flip-flops by clock domain
# ============================================================================
# Every register is filed under its clock; the scan flops among them are the
# cells with an SI pin. A scan flop under two clocks, or none, stops the flow.
set domain_of  {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  foreach cell [all_registers -clock $clock_name -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock_name} {
      utl::error FLW 921 "scan_stitch: $name is clocked by [dict get $domain_of $name] and $clock_name"
    }
    dict set domain_of $name $clock_name
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    utl::error FLW 922 "scan_stitch: scan flop $name has no clock"
  }
  dict lappend scan_flops [dict get $domain_of $name] $inst
}

# ============================================================================
# Scan ports
# ============================================================================
# Ports pair up by bus index and are taken in order of their place along the
# north edge.
set block_ports {}
foreach port [get_ports scan_in*] {
  set name  [get_full_name $port]
  regexp {\[(\d+)\]$} $name -> bit
  set input  [$block findBTerm $name]
  set output [$block findBTerm "scan_out\[$bit\]"]
  if {$output eq "NULL"} {
    utl::error FLW 925 "scan_stitch: $name has no scan_out partner"
  }
  lappend block_ports [list [[$input getBBox] xCenter] $input $output]
}
set block_ports [lsort -integer -index 0 $block_ports]
set ports       [llength $block_ports]

# ============================================================================
# Chains per domain
# ============================================================================
# Each domain gets the fewest chains that keep to the chain length; ports
# left over go to the largest domain.
set chain_count {}
set needed 0
set largest {}
dict for {clock flops} $scan_flops {
  set count [expr {([llength $flops] + $chain_length - 1) / $chain_length}]
  dict set chain_count $clock $count
  incr needed $count
  if {$largest eq "" || [llength $flops] > [llength [dict get $scan_flops $largest]]} {
    set largest $clock
  }
}
if {$needed > $ports} {
  utl::error FLW 923 "scan_stitch: $needed chains needed, $ports scan ports"
}
dict incr chain_count $largest [expr {$ports - $needed}]

# ============================================================================
# Order by location
# ============================================================================
# A domain's flops are cut into strips of equal count from west to east. A
# chain runs south through the west half of its strip and back north through
# the east half, since its ports are on the north edge.
proc located {insts} {
  set result {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend result [list [$box xCenter] [$box yCenter] $inst]
  }
  return $result
}

proc serpentine {flops} {
  set by_x  [lsort -integer -index 0 $flops]
  set half  [expr {[llength $by_x] / 2}]
  set down  [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set up    [lsort -integer -index 1 [lrange $by_x $half end]]
  set order {}
  foreach flop [concat $down $up] {
    lappend order [lindex $flop 2]
  }
  return $order
}

set chains {}
dict for {clock flops} $scan_flops {
  set count  [dict get $chain_count $clock]
  set by_x   [lsort -integer -index 0 [located $flops]]
  set total  [llength $by_x]
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $by_x [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set sum 0
    foreach flop $strip {
      incr sum [lindex $flop 0]
    }
    lappend chains [list [expr {$sum / [llength $strip]}] $clock [serpentine $strip]]
  }
}
set chains [lsort -integer -index 0 $chains]

# ============================================================================
# Chain ends
# ============================================================================
# A chain must not end on the first stage of a synchroniser, whose output may
# be metastable at scan_out. Such a flop moves to the start of its chain.
proc first_stage {inst clock domain_of} {
  set pin [get_pins "[$inst getName]/D"]
  foreach start [get_fanin -to $pin -flat -startpoints_only -only_cells] {
    set source [sta::sta_to_db_inst $start]
    if {$source eq "NULL"} {
      continue
    }
    set name [$source getName]
    if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock} {
      return 1
    }
  }
  return 0
}

set ordered {}
foreach chain $chains {
  lassign $chain centre clock order
  set moves 0
  while {[first_stage [lindex $order end] $clock $domain_of]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    if {[incr moves] > [llength $order]} {
      utl::error FLW 924 "scan_stitch: every flop of a $clock chain starts a synchroniser"
    }
  }
  lappend ordered [list $clock $order]
}

# ============================================================================
# Stitch
# ============================================================================
proc output_net {inst} {
  set term [$inst findITerm QN]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $term connect $net
  }
  return $net
}

# Removes the tie cell and buffers that held a scan output low.
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        return
      }
      set driver $term
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
      if {[llength $inputs] > 1} {
        return
      }
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# The port buffer that the flow put on each output went with the tie cell,
# so each chain gets its own, placed at its port and kept through repair.
proc port_buffer {net port} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  regexp {\[(\d+)\]$} [$port getName] -> bit
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$bit"]
  set output [odb::dbNet_create $block "scan_out_buffered_$bit"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set core [$block getCoreArea]
  set box  [$port getBBox]
  set x    [expr {max([$core xMin], min([$box xCenter], [$core xMax] - [$master getWidth]))}]
  set y    [expr {[$core yMax] - [$master getHeight]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $output
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s  %s" port clock flops "first and last flop"]
set index 0
foreach chain $ordered {
  lassign $chain clock order
  lassign [lindex $block_ports $index] position scan_in scan_out

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
      $enable connect $scan_enable
    }
    set net [output_net $inst]
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect [port_buffer $net $scan_out]
  drop_dangling $old

  puts $report [format "%-6s %-10s %6d  %s %s" [$scan_in getName] $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $report

puts "Scan chains"
dict for {clock count} $chain_count {
  puts [format "  %-10s %6d flops in %2d chains" $clock \
    [llength [dict get $scan_flops $clock]] $count]
}
