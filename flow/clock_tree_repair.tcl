# ----------------------------------------------------------------------------
# clock_tree_repair.tcl    SRAM clocks, constraints and repair after the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# SRAM clocks onto the register tree
# ============================================================================
# Each SRAM joins the leaf of its former clock net's tree whose driver is
# nearest to its clock pin. A leaf behind an odd count of inverters is passed
# over. The SRAM is driven by a buffer of its own beside the leaf's driver,
# because its pin can lie 60 um from the nearest leaf, and that wire on the
# leaf itself slowed the edges at the leaf's registers. Where the leaf's
# driver is a buffer, the SRAM's buffer takes the same input, so that the
# SRAM is clocked with the leaf's registers and not one buffer later, which
# would cost hold cells on every SRAM input.
set buffer_kind {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer]} {
    dict set buffer_kind [get_name $cell] buffer
  } elseif {[get_property $cell is_inverter]} {
    dict set buffer_kind [get_name $cell] inverter
  }
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {![[[$term getInst] getMaster] isBlock]} {
    dict set register_clock_pins "[[$term getInst] getName]/[[$term getMTerm] getName]" 1
  }
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc register_leaves {root buffer_kind register_clock_pins} {
  set leaves {}
  set queue  [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set clocks_registers 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $register_clock_pins "[$inst getName]/[[$term getMTerm] getName]"]} {
        set clocks_registers 1
      } elseif {[dict exists $buffer_kind $master]} {
        set output [output_term $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set flip [expr {[dict get $buffer_kind $master] eq "inverter"}]
          lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
    if {$clocks_registers && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  return {}
}

proc driver_input {net buffer_kind} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $buffer_kind $master] || [dict get $buffer_kind $master] ne "buffer"} {
      return $net
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

set joins [open $::env(REPORTS_DIR)/cts_sram_clocks.rpt w]
puts $joins [format "%-45s %-40s %8s" sram "leaf net" "um"]
set dbu [$block getDbUnitsPerMicron]
set sram_buffers {}
foreach entry $::sram_clocks {
  lassign $entry inst_name pin_name net_name
  set term [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 942 "clock_tree_repair: clock net $net_name of $inst_name is gone"
  }
  lassign [$term getAvgXY] found pin_x pin_y
  set best     NULL
  set distance 0
  foreach leaf [register_leaves $root $buffer_kind $register_clock_pins] {
    set location [driver_location $leaf]
    if {$location eq {}} {
      continue
    }
    lassign $location x y
    set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $reach < $distance} {
      set best     $leaf
      set distance $reach
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 943 "clock_tree_repair: no register leaf under $net_name for $inst_name"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] \
                "sram_clock_buffer_[llength $sram_buffers]"]
  set branch [odb::dbNet_create $block "sram_clock_[llength $sram_buffers]"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [driver_input $best $buffer_kind]
  [$buffer findITerm Y] connect $branch
  $term connect $branch
  $buffer setLocation {*}[driver_location $best]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend sram_buffers $buffer
  puts $joins [format "%-45s %-40s %8.1f" $inst_name [$best getName] [expr {$distance / double($dbu)}]]
}
close $joins

# ============================================================================
# Constraints behind the tree
# ============================================================================
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# ============================================================================
# Setup repair
# ============================================================================
repair_timing_helper -setup

# ============================================================================
# Hold repair
# ============================================================================
# The hold buffers are free only for this repair, and the buffer limit is
# raised to the hold cell budget. Plain buffers are barred meanwhile,
# because the repair otherwise pads with BUFx2 and leaves the delay cells
# unused.
set hold_cells [get_lib_cells [lmap name $::env(HOLD_BUFFER_CELLS) {string cat */ $name}]]
set cells_before [llength [$block getInsts]]
set buffer_percent [expr {int(ceil(100.0 * $::env(HOLD_BUFFER_BUDGET) / $cells_before))}]

set plain_buffers {}
foreach cell [get_lib_cells */BUF*] {
  if {![get_property $cell dont_use]} {
    lappend plain_buffers $cell
  }
}

set_dont_use $plain_buffers
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $buffer_percent -verbose
set_dont_use $hold_cells
unset_dont_use $plain_buffers

set hold_added [expr {[llength [$block getInsts]] - $cells_before}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Figures
# ============================================================================
proc worst_slack {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set figures [open $::env(REPORTS_DIR)/cts_repair.rpt w]
foreach {label value} [list \
    "hold cells added"               $hold_added \
    "hold slack, fast corner (ps)"   [format %.1f [worst_slack min fast]] \
    "hold slack, slow corner (ps)"   [format %.1f [worst_slack min slow]] \
    "setup slack, slow corner (ps)"  [format %.1f [worst_slack max slow]] \
    "setup TNS, all corners (ps)"    [format %.1f [sta::total_negative_slack_cmd max]]] {
  puts $figures [format "%-32s %s" $label $value]
}
close $figures
puts [exec cat $::env(REPORTS_DIR)/cts_repair.rpt]
