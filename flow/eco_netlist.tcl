# ----------------------------------------------------------------------------
# eco_netlist.tcl    Metal-only change by spare gates and pin moves
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)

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

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 991 "eco: [$inst getName] has no output"
}

# Instances by their names as the netlist gives them, without escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

proc existing_pin {reference} {
  set split [string last / $reference]
  set name  [string range $reference 0 [expr {$split - 1}]]
  set pin   [string range $reference [expr {$split + 1}] end]
  if {$split < 1 || ![dict exists $::instances $name]} {
    utl::error FLW 992 "eco: no instance for $reference"
  }
  set iterm [[dict get $::instances $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 993 "eco: no pin $reference"
  }
  return $iterm
}

# ============================================================================
# Edit list
# ============================================================================
# gate NAME KIND PIN=SOURCE ... adds a spare of the kind; connect PIN SOURCE
# moves an existing input pin to the source's net.
set gates    {}
set connects {}
set file [open $::env(ECO_EDITS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    gate {
      if {[llength $line] < 5} {
        utl::error FLW 994 "eco: gate line not understood: $line"
      }
      set inputs {}
      foreach item [lrange $line 3 end] {
        set equals [string first = $item]
        if {$equals < 1} {
          utl::error FLW 994 "eco: gate line not understood: $line"
        }
        lappend inputs [string range $item 0 [expr {$equals - 1}]] [string range $item [expr {$equals + 1}] end]
      }
      lappend gates [list [lindex $line 1] [lindex $line 2] $inputs]
    }
    connect {
      if {[llength $line] != 3} {
        utl::error FLW 994 "eco: connect line not understood: $line"
      }
      lappend connects [lrange $line 1 2]
    }
    default {
      utl::error FLW 994 "eco: edit line not understood: $line"
    }
  }
}
close $file
if {[llength $gates] + [llength $connects] == 0} {
  utl::error FLW 995 "eco: the edit list $::env(ECO_EDITS) is empty"
}

# ============================================================================
# Sources
# ============================================================================
# Every existing source is read before the first edit, so that a pin that an
# edit moves still names its old net.
set source_nets [dict create]
foreach gate $gates {
  foreach {pin source} [lindex $gate 2] {
    if {![string match gate:* $source]} {
      dict set source_nets $source [[existing_pin $source] getNet]
    }
  }
}
foreach connect $connects {
  set source [lindex $connect 1]
  if {![string match gate:* $source]} {
    dict set source_nets $source [[existing_pin $source] getNet]
  }
}
dict for {source net} $source_nets {
  if {$net eq "NULL"} {
    utl::error FLW 996 "eco: $source is on no net"
  }
}

# ============================================================================
# Unused spare cells
# ============================================================================
# A spare is unused while every input sits on its island's tie nets and its
# output drives nothing.
proc spare_is_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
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
    utl::error FLW 997 "eco: no unused spare of kind $kind"
  }
  return $best
}

# ============================================================================
# Spare choice
# ============================================================================
# Each gate takes the unused spare of its kind nearest to the mean of its
# existing sources, the spares of its gate sources and the pins it drives.
set used_spares [dict create]
set gate_spares [dict create]
set points      {}
foreach gate $gates {
  lassign $gate name kind inputs
  set places {}
  foreach {pin source} $inputs {
    if {[string match gate:* $source]} {
      set from [string range $source 5 end]
      if {![dict exists $gate_spares $from]} {
        utl::error FLW 998 "eco: gate $name takes gate $from before it is listed"
      }
      lappend places [center [dict get $gate_spares $from]]
    } else {
      lappend places [center [[existing_pin $source] getInst]]
    }
  }
  foreach connect $connects {
    if {[lindex $connect 1] eq "gate:$name"} {
      lappend places [center [[existing_pin [lindex $connect 0]] getInst]]
    }
  }
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set point [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
  set spare [nearest_spare $kind $point]
  dict set used_spares [$spare getName] 1
  dict set gate_spares $name $spare
  dict set points $name $point
}

# ============================================================================
# Connections
# ============================================================================
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set touched_nets [dict create]
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

# New output nets first, so that any source can name them
set gate_nets [dict create]
foreach gate $gates {
  set name [lindex $gate 0]
  set net [odb::dbNet_create $block "${prefix}${name}"]
  dict set gate_nets $name $net
  touch $net
}

proc source_net {source} {
  if {[string match gate:* $source]} {
    return [dict get $::gate_nets [string range $source 5 end]]
  }
  return [dict get $::source_nets $source]
}

# The spares and their tie nets are dont_touch in the base, which stands in
# the way of the edits only.
set records {}
foreach gate $gates {
  lassign $gate name kind inputs
  set spare [dict get $gate_spares $name]
  $spare setDoNotTouch 0
  set wired {}
  foreach {pin source} $inputs {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      utl::error FLW 999 "eco: spare [$spare getName] has no input $pin"
    }
    set tie_net [$iterm getNet]
    if {$tie_net ne "NULL"} {
      touch $tie_net
      $tie_net setDoNotTouch 0
      $iterm disconnect
      $tie_net setDoNotTouch 1
    }
    set net [source_net $source]
    $iterm connect $net
    touch $net
    lappend wired $pin=[$net getName]
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_tie_* [[$iterm getNet] getName]]} {
      utl::error FLW 990 "eco: input [[$iterm getMTerm] getName] of [$spare getName] is left on its tie net"
    }
  }
  [output_pin $spare] connect [dict get $gate_nets $name]
  $spare setDoNotTouch 1
  lappend records [list $name [$spare getName] [microns [distance [center $spare] [dict get $points $name]]] \
                     $kind [[dict get $gate_nets $name] getName] [join $wired " "]]
}

set moved {}
foreach connect $connects {
  lassign $connect target source
  set iterm [existing_pin $target]
  if {![$iterm isInputSignal]} {
    utl::error FLW 989 "eco: $target is not an input"
  }
  set old_net [$iterm getNet]
  set net [source_net $source]
  if {$old_net ne "NULL"} {
    touch $old_net
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend moved "$target=[$net getName]"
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
# The record's second column names the spares in use, and its last lines the
# moved pins and the rerouted nets, which the checks and pictures read.
set record [open $::env(REPORTS_DIR)/eco_edits.rpt w]
puts $record [format "%-22s %-22s %11s  %-7s %-28s %s" gate spare distance_um kind output_net inputs]
foreach entry $records {
  puts $record [format "%-22s %-22s %11s  %-7s %-28s %s" {*}$entry]
}
puts $record ""
puts $record "moved pins: [join $moved { }]"
puts $record "rerouted nets: [join [lsort [dict keys $touched_nets]] { }]"
close $record

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
