# ----------------------------------------------------------------------------
# eco_spares.tcl    Metal-only change on spare cells of a routed layout
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix eco$::env(ECO_NUMBER)_

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 971 "eco: [$inst getName] has no output"
}

# Names as the netlist gives them, without the database's escapes
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# ============================================================================
# Edit list
# ============================================================================
# Each line: change, register, source of the next-state input, spare kind.
set edits {}
set file [open $::env(ECO_EDITS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4} {
    utl::error FLW 972 "eco: edit line not understood: $line"
  }
  lappend edits $line
}
close $file
if {[llength $edits] == 0} {
  utl::error FLW 973 "eco: the edit list $::env(ECO_EDITS) is empty"
}

# ============================================================================
# Unused spare cells
# ============================================================================
# A spare is unused while every input sits on its island's tie nets and its
# output drives nothing.
proc spare_is_unused {inst} {
  foreach iterm [input_pins $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {kind point} {
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} {
      continue
    }
    if {[dict exists $::used_spares [$inst getName]] || ![spare_is_unused $inst]} {
      continue
    }
    set d [distance [center $inst] $point]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 974 "eco: no unused spare of kind $kind"
  }
  return $best
}

# ============================================================================
# Connections
# ============================================================================
# A toggle makes the register's next state its own value XOR the named
# input: a spare XOR takes the input's net and the register's true output,
# and drives the pin that the input used to drive.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set used_spares  [dict create]
set touched_nets [dict create]
set records      {}

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

foreach edit $edits {
  lassign $edit change register_name source_prefix kind
  if {$change ne "toggle"} {
    utl::error FLW 975 "eco: unknown change $change"
  }

  set register [$block findInst $register_name]
  if {$register eq "NULL"} {
    utl::error FLW 976 "eco: no register $register_name"
  }
  set data_net [[$register findITerm D] getNet]
  set next_state [[driver_of $data_net] getInst]

  # Next-state input from the named source
  set found {}
  foreach iterm [input_pins $next_state] {
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL" && [string first $source_prefix [plain_name [$driver getInst]]] == 0} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 977 "eco: [$next_state getName] has [llength $found] inputs from $source_prefix"
  }
  set target [lindex $found 0]
  set source_net [$target getNet]

  # True output: the inverter on QN
  set inverted_net [[$register findITerm QN] getNet]
  set value_net NULL
  foreach iterm [$inverted_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_inverter $inst]} {
      set value_net [[output_pin $inst] getNet]
      set value_inverter $inst
      break
    }
  }
  if {$value_net eq "NULL"} {
    utl::error FLW 978 "eco: no inverter on [$inverted_net getName] gives the value of $register_name"
  }

  set spare [nearest_spare $kind [center $register]]
  dict set used_spares [$spare getName] 1
  set spare_inputs [input_pins $spare]
  if {[llength $spare_inputs] != 2} {
    utl::error FLW 979 "eco: spare [$spare getName] does not have two inputs"
  }

  # Rewiring. The spares and their tie nets are dont_touch in the base,
  # which stands in the way of the edits only.
  $spare setDoNotTouch 0
  foreach iterm $spare_inputs {
    set tie_net [$iterm getNet]
    touch $tie_net
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $tie_net setDoNotTouch 1
  }
  regsub -all {[^A-Za-z0-9]+} [lindex [split $register_name $] 0] _ stem
  set new_net [odb::dbNet_create $block "${prefix}[string trim $stem _]_next"]
  $target disconnect
  $target connect $new_net
  [lindex $spare_inputs 0] connect $source_net
  [lindex $spare_inputs 1] connect $value_net
  [output_pin $spare] connect $new_net
  $spare setDoNotTouch 1
  foreach net [list $source_net $value_net $new_net] {
    touch $net
  }

  set spare_center [center $spare]
  lappend records [list $register_name [$spare getName] \
                     [microns [distance $spare_center [center $register]]] \
                     [$next_state getName]/[[$target getMTerm] getName] \
                     [$source_net getName] [$value_net getName] [$new_net getName]]
}

# ============================================================================
# Routing of the changed nets
# ============================================================================
# Only the nets that the edits touched lose their wires, and the router
# leaves every other wire as it is.
foreach {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental

set route_args {}
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed
                           VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$route_args

global_connect

# ============================================================================
# Record and database
# ============================================================================
set record [open $::env(REPORTS_DIR)/eco_edits.rpt w]
puts $record [format "%-28s %-20s %10s  %-22s %-30s %-14s %s" register spare distance_um \
  pin input_net value_net new_net]
foreach entry $records {
  puts $record [format "%-28s %-20s %10s  %-22s %-30s %-14s %s" {*}$entry]
}
puts $record ""
puts $record "rerouted nets: [join [lsort [dict keys $touched_nets]] { }]"
close $record

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
