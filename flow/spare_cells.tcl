# ----------------------------------------------------------------------------
# spare_cells.tcl    Spare cell islands on a grid over the rows
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set db        [ord::get_db]
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set prefix    spare_
set source    $::env(SPARE_SOURCE)

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ============================================================================
# Island contents
# ============================================================================
# Each cell is named spare_ISLAND_KIND_INDEX, the kind being the master's
# function in lower case (sdfh, nand2, tielo). A tie net is named
# spare_ISLAND_tie_INDEX, since a net that shares its tie cell's name reads
# as a pin of that cell in SPEF.
proc cell_kind {master_name} {
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master_name {} kind
  return [string tolower $kind]
}

set clock_pin   $::env(SPARE_CLOCK_PIN)
set tie_master  [$db findMaster $::env(SPARE_TIE_CELL)]
set tie_output  $::env(SPARE_TIE_PIN)
set tie_loads   $::env(SPARE_TIE_LOADS)
if {$tie_master eq "NULL"} {
  utl::error FLW 961 "spare_cells: no master $::env(SPARE_TIE_CELL)"
}

set island_cells {}
set island_inputs 0
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "spare_cells: no master $master_name"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne $clock_pin} {
      incr island_inputs $count
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend island_cells [list [cell_kind $master_name]_$index $master]
  }
}

# Tie cells come first, so that each sits beside the cells that it holds low.
set ties [expr {($island_inputs + $tie_loads - 1) / $tie_loads}]
set tie_kind [cell_kind [$tie_master getName]]
for {set index [expr {$ties - 1}]} {$index >= 0} {incr index -1} {
  set island_cells [linsert $island_cells 0 [list ${tie_kind}_$index $tie_master]]
}

# Rows of an island, packed in order up to the island's width
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]
set island_width [expr {round(ceil($::env(SPARE_ISLAND_WIDTH) * $dbu / $site_width)) * $site_width}]
set island_rows  {}
set row_cells    {}
set row_width    0
foreach cell $island_cells {
  set width [[lindex $cell 1] getWidth]
  if {$row_width > 0 && $row_width + $width > $island_width} {
    lappend island_rows $row_cells
    set row_cells {}
    set row_width 0
  }
  lappend row_cells $cell
  incr row_width $width
}
lappend island_rows $row_cells
set island_height [llength $island_rows]

puts [format "Island: %d cells (%d tie cells for %d inputs) in %d rows of up to %.3f um" \
  [llength $island_cells] $ties $island_inputs $island_height [microns $island_width]]

# ============================================================================
# Free stretches of each row
# ============================================================================
# Rows already stop short of the SRAMs and their pin keep-outs. Fixed cells
# (taps, end caps) and islands placed earlier are cut out of them, while
# the movable cells of global placement are left to detailed placement.
set row_height 0
set free {}
set orient_of {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [$box yMin]
  dict lappend free $y [list [$box xMin] [$box xMax]]
  dict set orient_of $y [$row getOrient]
  set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $free]]

proc cut_free {y x_min x_max} {
  set kept {}
  foreach span [dict get $::free $y] {
    lassign $span low high
    if {$high <= $x_min || $low >= $x_max} {
      lappend kept $span
      continue
    }
    if {$low < $x_min} {
      lappend kept [list $low $x_min]
    }
    if {$high > $x_max} {
      lappend kept [list $x_max $high]
    }
  }
  dict set ::free $y $kept
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y >= [$box yMax] || $y + $row_height <= [$box yMin]} {
      continue
    }
    cut_free $y [$box xMin] [$box xMax]
  }
}

# Left edge, nearest to x, at which [x, x + width) fits in the row at y
proc free_x {y x width} {
  set best ""
  foreach span [dict get $::free $y] {
    lassign $span low high
    if {$high - $low < $width} {
      continue
    }
    set candidate [expr {min(max($x, $low), $high - $width)}]
    if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
      set best $candidate
    }
  }
  return $best
}

# ============================================================================
# Island grid
# ============================================================================
# Columns and rows of islands stand at the pitches below, from the offsets
# (core coordinates), and an island is placed wherever all of its rows fit
# within the snap distance of its grid point. Points over an SRAM find no
# rows and stay empty.
set pitch_x  [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y  [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set offset_x [expr {round($::env(SPARE_OFFSET_X) * $dbu)}]
set offset_y [expr {round($::env(SPARE_OFFSET_Y) * $dbu)}]
set snap     [expr {round($::env(SPARE_SNAP) * $dbu)}]

proc island_place {center_x center_y} {
  set half_height [expr {$::island_height * $::row_height / 2}]
  set best ""
  set count [llength $::row_ys]
  for {set first 0} {$first + $::island_height <= $count} {incr first} {
    set bottom [lindex $::row_ys $first]
    set top    [lindex $::row_ys [expr {$first + $::island_height - 1}]]
    if {$top - $bottom != ($::island_height - 1) * $::row_height} {
      continue
    }
    set dy [expr {abs($bottom + $half_height - $center_y)}]
    if {$dy > $::snap} {
      continue
    }

    # One left edge for every row of the island, moved until all fit. Rows,
    # taps and the island's width are whole sites, so the edge stays on a
    # site.
    set x [expr {($center_x - $::island_width / 2) / $::site_width * $::site_width}]
    for {set pass 0} {$pass < 4} {incr pass} {
      set moved 0
      for {set row 0} {$row < $::island_height} {incr row} {
        set y [lindex $::row_ys [expr {$first + $row}]]
        set fit [free_x $y $x $::island_width]
        if {$fit eq ""} {
          set x ""
          break
        }
        if {$fit != $x} {
          set x $fit
          set moved 1
        }
      }
      if {$x eq "" || !$moved} {
        break
      }
    }
    if {$x eq "" || $moved} {
      continue
    }
    set dx [expr {abs($x + $::island_width / 2 - $center_x)}]
    if {$dx > $::snap} {
      continue
    }
    set distance [expr {$dx + $dy}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $x $first $distance]
    }
  }
  return $best
}

set places {}
for {set grid_y [expr {[$core yMin] + $offset_y}]} {$grid_y < [$core yMax]} {incr grid_y $pitch_y} {
  for {set grid_x [expr {[$core xMin] + $offset_x}]} {$grid_x < [$core xMax]} {incr grid_x $pitch_x} {
    set place [island_place $grid_x $grid_y]
    if {$place eq ""} {
      continue
    }
    lassign $place x first
    for {set row 0} {$row < $island_height} {incr row} {
      cut_free [lindex $row_ys [expr {$first + $row}]] $x [expr {$x + $island_width}]
    }
    lappend places [list $x $first $grid_x $grid_y]
  }
}
set islands [llength $places]
foreach place $places {
  lassign $place x first grid_x grid_y
  puts [format "  island %2d at %8.3f %8.3f um, grid point %8.3f %8.3f um" [lsearch -exact $places $place] \
    [microns $x] [microns [lindex $row_ys $first]] [microns $grid_x] [microns $grid_y]]
}
puts [format "Grid: pitch %.3f x %.3f um, offset %.3f %.3f um, %d islands" \
  [microns $pitch_x] [microns $pitch_y] [microns $offset_x] [microns $offset_y] $islands]

# Both revisions hold the same islands, so each grid must give the planned
# count.
if {$islands != $::env(SPARE_ISLANDS)} {
  utl::error FLW 968 "spare_cells: the grid holds $islands islands, $::env(SPARE_ISLANDS) planned"
}

# ============================================================================
# Spare cells
# ============================================================================
# Revision A creates the islands here. A revision that starts from revision
# A's netlist finds them already there, and must hold exactly as many.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]

proc island_name {island kind} {
  return [format "%s%02d_%s" $::prefix $island $kind]
}

if {$source eq "create"} {
  foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} {
      utl::error FLW 963 "spare_cells: [$inst getName] is already in the netlist"
    }
  }
  for {set island 0} {$island < $islands} {incr island} {
    set tie_nets {}
    for {set index 0} {$index < $ties} {incr index} {
      set name [island_name $island ${tie_kind}_$index]
      set tie  [odb::dbInst_create $block $tie_master $name]
      set net  [odb::dbNet_create $block [island_name $island tie_$index]]
      [$tie findITerm $tie_output] connect $net
      lappend tie_nets $net
    }

    # Inputs go to the tie cells in order, up to the load of each
    set load 0
    foreach cell $island_cells {
      lassign $cell kind master
      if {$master eq $tie_master} {
        continue
      }
      set inst [odb::dbInst_create $block $master [island_name $island $kind]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getName] eq $clock_pin} {
          $iterm connect $clock_net
          continue
        }
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        $iterm connect [lindex $tie_nets [expr {$load / $tie_loads}]]
        incr load
      }
    }
  }
} elseif {$source ne "netlist"} {
  utl::error FLW 964 "spare_cells: SPARE_SOURCE is $source, not create or netlist"
}

set found 0
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} {
    incr found
  }
}
set planned [expr {$islands * [llength $island_cells]}]
if {$found != $planned} {
  utl::error FLW 965 "spare_cells: $found spare cells in the netlist, $planned planned on this grid"
}

# ============================================================================
# Placement
# ============================================================================
# Islands are fixed (FIRM) and kept from repair, so that detailed placement,
# the clock tree and hold repair leave them where they are.
global_connect
for {set island 0} {$island < $islands} {incr island} {
  lassign [lindex $places $island] x first
  for {set row 0} {$row < $island_height} {incr row} {
    set y      [lindex $row_ys [expr {$first + $row}]]
    set orient [dict get $orient_of $y]
    set cell_x $x
    foreach cell [lindex $island_rows $row] {
      lassign $cell kind master
      set inst [$block findInst [island_name $island $kind]]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne [$master getName]} {
        utl::error FLW 966 "spare_cells: no [$master getName] named [island_name $island $kind]"
      }
      set clock_term [$inst findITerm $clock_pin]
      if {$clock_term ne "NULL" && [$clock_term getNet] ne $clock_net} {
        utl::error FLW 967 "spare_cells: [$inst getName] is not clocked by $::env(SPARE_CLOCK_PORT)"
      }
      $inst setOrient $orient
      $inst setLocation $cell_x $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr cell_x [$master getWidth]
    }
  }
  foreach net [$block getNets] {
    if {[string match [island_name $island "tie_*"] [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
global_connect

# ============================================================================
# Reach
# ============================================================================
# Largest distance from a placed cell's centre to the nearest island centre
set centers {}
foreach place $places {
  lassign $place x first
  lappend centers [list [expr {$x + $island_width / 2}] \
    [expr {[lindex $row_ys $first] + $island_height * $row_height / 2}]]
}
set worst 0.0
set worst_cell ""
set far {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "${prefix}*" [$inst getName]] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set cx  [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy  [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach center $centers {
    set d [expr {hypot($cx - [lindex $center 0], $cy - [lindex $center 1])}]
    if {$nearest eq "" || $d < $nearest} {
      set nearest $d
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {$nearest > $::env(SPARE_REACH) * $dbu} {
    lappend far [list [microns $cx] [microns $cy] [microns $nearest]]
  }
}
puts "Cells farther than $::env(SPARE_REACH) um from an island: [llength $far]"
foreach entry [lrange [lsort -real -decreasing -index 2 $far] 0 19] {
  puts [format "  %8.3f %8.3f um: %.2f um" {*}$entry]
}
puts [format "Spare cells: %d in %d islands, farthest placed cell %.2f um from an island (%s)" \
  $planned $islands [microns $worst] $worst_cell]

write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
