# ----------------------------------------------------------------------------
# congestion_picture.tcl    Gcell congestion of the global route
# ----------------------------------------------------------------------------

# The picture tool cannot read the layout tool's database. The script is
# therefore run twice: in the layout tool with CONGESTION_DB set, to write
# the design as DEF and the gcell capacity and usage as a table, and then in
# the picture tool, to read both back and draw the heat map.

# ============================================================================
# Export from the global-routed database
# ============================================================================
proc export_congestion {} {
  read_db $::env(CONGESTION_DB)
  write_def $::env(CONGESTION_DEF)

  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    error "$::env(CONGESTION_DB) has no gcell grid"
  }
  set columns [llength [$grid getGridX]]
  set rows    [llength [$grid getGridY]]

  set table [open $::env(CONGESTION_GCELLS).tmp w]
  puts $table "# layer x y capacity usage"
  set entries 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0} {
      continue
    }
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set capacity [$grid getCapacity $layer $x $y]
        set usage    [$grid getUsage $layer $x $y]
        if {$capacity != 0 || $usage != 0} {
          puts $table "[$layer getName] $x $y $capacity $usage"
          incr entries
        }
      }
    }
  }
  close $table

  # A database that was never globally routed has a grid but no usage
  if {$entries == 0} {
    error "$::env(CONGESTION_DB) holds no gcell capacity or usage"
  }
  file rename -force $::env(CONGESTION_GCELLS).tmp $::env(CONGESTION_GCELLS)
  puts "congestion: $entries gcell entries on a $columns x $rows grid"
}

# ============================================================================
# Gcell table
# ============================================================================
proc load_congestion {} {
  global block dbu grid routing_layers overflow_gcells overflow_text

  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
  read_def $::env(CONGESTION_DEF)

  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block getGCellGrid]

  # SRAM footprints in gcells
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend srams [list [$grid getXIdx [$box xMin]] [$grid getYIdx [$box yMin]] \
                          [$grid getXIdx [expr {[$box xMax] - 1}]] \
                          [$grid getYIdx [expr {[$box yMax] - 1}]]]
    }
  }

  # Gcells wholly inside an SRAM are left blank, because the SRAM blocks M1
  # to M4 there and the map would show that blockage as usage.
  set table           [open $::env(CONGESTION_GCELLS)]
  set blank           [dict create]
  set overflow        [dict create]
  set overflow_gcells [dict create]
  set routing_layers  {}
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line name x y capacity usage
    if {$name ni $routing_layers} {
      lappend routing_layers $name
      set layers($name) [$tech findLayer $name]
    }
    if {$usage > $capacity} {
      dict incr overflow $name [expr {int($usage - $capacity)}]
      dict lappend overflow_gcells "$x $y" $name
    }

    if {![dict exists $blank "$x $y"]} {
      set inside 0
      foreach box $srams {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set inside 1
        }
      }
      dict set blank "$x $y" $inside
    }
    if {![dict get $blank "$x $y"]} {
      $grid setCapacity $layers($name) $x $y $capacity
      $grid setUsage    $layers($name) $x $y $usage
    }
  }
  close $table

  set tracks  0
  set summary {}
  dict for {name count} $overflow {
    incr tracks $count
    lappend summary "$name $count"
  }
  if {$tracks == 0} {
    set overflow_text "No gcell over capacity"
  } else {
    set gcells [dict size $overflow_gcells]
    set overflow_text "Over capacity: $tracks [expr {$tracks == 1 ? "track" : "tracks"}]\
      ([join $summary {, }]) in $gcells [expr {$gcells == 1 ? "gcell" : "gcells"}], circled"
  }
  puts "congestion: $overflow_text"
}

# ============================================================================
# Picture
# ============================================================================
# Label sizes follow the picture width, so that the text keeps its place
proc text_size {points} {
  return [expr {max(7, round($points * $::env(PICTURE_WIDTH) / 800.0))}]
}

proc draw_congestion {} {
  global block dbu grid routing_layers overflow_gcells overflow_text

  gui::set_display_controls "Nets/*"                        visible false
  gui::set_display_controls "Instances/StdCells/*"          visible false
  gui::set_display_controls "Instances/Physical/*"          visible false
  gui::set_display_controls "Misc/Instances/*"              visible false
  gui::set_display_controls "Blockages/*"                   visible false
  gui::set_display_controls "Heat Maps/Routing Congestion"  visible true
  gui::set_heatmap Routing Type       Congestion
  gui::set_heatmap Routing Direction  All
  gui::set_heatmap Routing Layer      All
  gui::set_heatmap Routing ShowLegend 1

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

  # Gcells over capacity
  set xs        [$grid getGridX]
  set ys        [$grid getGridY]
  set half_step [expr {([lindex $xs 1] - [lindex $xs 0]) / 2.0}]
  dict for {gcell names} $overflow_gcells {
    lassign $gcell x y
    set x [expr {([lindex $xs $x] + $half_step) / $dbu}]
    set y [expr {([lindex $ys $y] + $half_step) / $dbu}]
    add_label -position [list $x $y] -anchor center -color white -size [text_size 16] "\u25CB"
  }

  # Notes below the die, and the legend of the map right of it
  set die    [$block getDieArea]
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set notes [list \
    "Usage over capacity per gcell, the larger of horizontal and vertical,\
     [lindex $routing_layers 0] to [lindex $routing_layers end]" \
    "SRAM interiors blank.  $overflow_text" \
    $::env(PICTURE_TITLE)]
  set y -6
  foreach note $notes {
    add_label -position [list 0 $y] -anchor "left center" -color white -size [text_size 10] $note
    set y [expr {$y - 7}]
  }

  # The legend keeps about 130 pixels whatever the width of the picture
  set right [expr {($width + 8) / (1 - 130.0 / $::env(PICTURE_WIDTH)) - 4}]
  save_image -width $::env(PICTURE_WIDTH) \
    -area [list -4 [expr {$y + 2}] $right [expr {$height + 4}]] $::env(PICTURE_FILE)
}

if {[info exists ::env(CONGESTION_DB)]} {
  export_congestion
} else {
  load_congestion
  gui::show draw_congestion false
}
