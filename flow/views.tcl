# ----------------------------------------------------------------------------
# views.tcl    Timing view and clock insertion at one corner
# ----------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEWS FAIL: no setting $name"
    exit 1
  }
  return $::env($name)
}

set corner [setting VIEW_CORNER]
set folder [setting VIEW_DIR]

# ============================================================================
# Libraries and design
# ============================================================================
# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output delays and hides hold misses at the top.
foreach library [setting VIEW_LIBS] {
  read_liberty $library
}
read_db [setting VIEW_DB]
read_spef [setting VIEW_SPEF]

# The top drives the ports with its own cells, so the view counts no
# driving cell into its arcs.
set ::clock_tree_built 1
set ::timing_views     1
read_sdc [setting VIEW_SDC]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Clock insertion delay
# ============================================================================
# Arrival of the rising edge from the clock pin, midway between the early
# and late arrival, so that the 5% derates cancel. Flip-flops and SRAM clock
# pins are listed apart, and clock gates are no sinks.
proc insertion {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    puts "VIEWS FAIL: no arrival of $clock at [get_full_name $pin]"
    exit 1
  }
  return [expr {($early + $late) / 2.0}]
}

set report [open $folder/edec_${corner}_clock.rpt w]
puts $report [format "%-9s %-6s %6s %9s %9s %9s" clock sinks count "min ps" "mean ps" "max ps"]
foreach clock {core_clk ring_clk} {
  set sinks [dict create flop {} sram {}]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock]} {
      dict lappend sinks sram [insertion $pin $clock]
    } elseif {![string match ICG* [$master getName]]} {
      dict lappend sinks flop [insertion $pin $clock]
    }
  }
  if {![llength [dict get $sinks flop]]} {
    puts "VIEWS FAIL: no flip-flop on $clock"
    exit 1
  }
  dict for {kind arrivals} $sinks {
    if {![llength $arrivals]} {
      continue
    }
    set sorted [lsort -real $arrivals]
    set mean   [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    set line   [format "%-9s %-6s %6d %9.1f %9.1f %9.1f" $clock $kind [llength $sorted] \
                  [lindex $sorted 0] $mean [lindex $sorted end]]
    puts $report $line
    puts "VIEWS $corner $line"
  }
}
close $report

# ============================================================================
# Views
# ============================================================================
write_timing_model -library_name edec_$corner $folder/edec_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/edec.lef
}
puts "VIEWS PASS: edec_$corner.lib written"
