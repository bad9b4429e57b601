# ----------------------------------------------------------------------------
# unit_picture.tcl    Placed cells coloured by unit
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Units
# ============================================================================
# The viewer draws each highlight group in a fixed colour, which the legend
# repeats here.
set units {
  lane0        {2 "lane 0"       #00ffff}
  lane1        {3 "lane 1"       #ff00ff}
  lane2        {1 "lane 2"       #ffff00}
  distributor  {0 "distributor"  #00ff00}
  drain        {4 "drain"        #ff0000}
  ring_node    {7 "ring node"    #0000ff}
  other        {5 "other"        #008000}
  spare        {6 "spare cells"  #800080}
}

proc name_unit {name} {
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^(distributor|drain|ring_node)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# Cells named by the flow (clock tree, hold, repair and scan buffers) take
# the unit of more than half of their loads, and are otherwise left as other.
# The top level's own cells are resolved the same way.
proc cell_unit {inst depth} {
  global unit_of
  set name [$inst getName]
  if {[info exists unit_of($name)]} {
    return $unit_of($name)
  }

  # Buffer chains are followed 16 cells deep at most
  set unit [name_unit $name]
  if {$unit eq "" && $depth < 16} {
    set count [dict create]
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          dict incr count [cell_unit [$sink getInst] [expr {$depth + 1}]]
          incr loads
        }
      }
    }
    dict for {candidate number} $count {
      if {$candidate ni {other spare} && 2 * $number > $loads} {
        set unit $candidate
      }
    }
  }
  if {$unit eq ""} {
    set unit other
  }

  set unit_of($name) $unit
  return $unit
}

# Taps, end caps and fill have no signal pins and are left out
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      dict lappend unit_cells [cell_unit $inst 0] [$inst getName]
      break
    }
  }
}

# A lane beyond the colours above would be left out of the picture
if {[dict size $unit_cells] == 0} {
  error "$::env(PICTURE_DEF) has no placed cells"
}
dict for {unit names} $unit_cells {
  if {![dict exists $units $unit]} {
    error "no colour for unit $unit ([llength $names] cells)"
  }
}
dict for {unit entry} $units {
  set count 0
  if {[dict exists $unit_cells $unit]} {
    set count [llength [dict get $unit_cells $unit]]
  }
  puts [format "%-12s %6d cells" [lindex $entry 1] $count]
}

# ============================================================================
# Picture
# ============================================================================
# Label sizes follow the picture width, so that the text keeps its place
proc text_size {points} {
  return [expr {max(7, round($points * $::env(PICTURE_WIDTH) / 800.0))}]
}

proc draw_units {} {
  global block dbu units unit_cells

  gui::set_display_controls "Nets/Power"            visible false
  gui::set_display_controls "Nets/Ground"           visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*"  visible false
  gui::set_display_controls "Misc/Instances/*"      visible false
  gui::set_display_controls "Blockages/*"           visible false

  dict for {unit entry} $units {
    if {[dict exists $unit_cells $unit]} {
      foreach name [dict get $unit_cells $unit] {
        gui::highlight_inst $name [lindex $entry 0]
      }
    }
  }

  # SRAM labels
  set short_names {input_buffer in table_bank table output_buffer out}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set text [$inst getName]
    if {[regexp {^lane\\?\[([0-9]+)\\?\]\.decoder\.([a-z_]+)\.} $text -> lane memory]
        && [dict exists $short_names $memory]} {
      set text "[dict get $short_names $memory] $lane"
    }
    add_label -position [list $x $y] -anchor center -color white -size [text_size 10] $text
  }

  # Legend below the die, swatch and name for each unit. A character of the
  # legend text is about 3 um wide.
  set die    [$block getDieArea]
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set x      0
  dict for {unit entry} $units {
    set title [lindex $entry 1]
    add_label -position [list $x -9] -anchor "left center" -color [lindex $entry 2] \
      -size [text_size 12] "\u25A0"
    add_label -position [list [expr {$x + 6}] -9] -anchor "left center" -color white \
      -size [text_size 11] $title
    set x [expr {$x + 13 + 3 * [string length $title]}]
  }
  set notes [list \
    "SRAMs: in (input buffer), table (table bank), out (output buffer)" \
    "Pins: west input stream, east output streams, north ring and control" \
    $::env(PICTURE_TITLE)]
  set y -18
  foreach note $notes {
    add_label -position [list 0 $y] -anchor "left center" -color white -size [text_size 10] $note
    set y [expr {$y - 7}]
  }

  save_image -width $::env(PICTURE_WIDTH) \
    -area [list -8 [expr {$y + 2}] [expr {$width + 8}] [expr {$height + 10}]] $::env(PICTURE_FILE)
}

gui::show draw_units false
