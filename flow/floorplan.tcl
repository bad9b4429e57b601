# ----------------------------------------------------------------------------
# floorplan.tcl    Core outline from the scan netlist's area
# ----------------------------------------------------------------------------

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set utilization  $::env(FLOORPLAN_UTILIZATION)
set aspect       $::env(FLOORPLAN_ASPECT)
set margin       $::env(CORE_MARGIN)

# The core height is a multiple of 2.16 um (eight rows, 45 M4 tracks), so that
# a macro flush with the north edge still has its pins on M4 tracks.
set row_step     2.16
set site_width   0.054

# Settings that the layout tool keeps in the database, beyond OpenROAD's
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)] && $::env(LAYOUT_TOOL_SETTINGS) ne ""} {
  source $::env(LAYOUT_TOOL_SETTINGS)
}

# ============================================================================
# Spare cells of the netlist
# ============================================================================
# A netlist that already holds spare islands (revision B's, from revision A)
# keeps them whole until the spare cell stage places them, since buffer
# removal and tie repair would otherwise take their open-ended cells apart.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ============================================================================
# Scan netlist area
# ============================================================================
set scan_master  [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area    [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]

set async_flops {}
foreach cell [get_cells -of_objects [all_registers -edge_triggered -async_pins]] {
  dict set async_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set scan_flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock] && ![dict exists $async_flops [$inst getName]]} {
    dict set scan_flops [$inst getName] 1
  }
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $scan_flops [$inst getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ============================================================================
# Reference outline
# ============================================================================
# Revision B starts from revision A's scan netlist, whose repair and port
# buffers already count. It takes the cell area and core width that
# revision A's floorplan recorded instead, so that both outlines rest on
# the same figure.
set reference ""
if {[info exists ::env(FLOORPLAN_REFERENCE)]} {
  set reference $::env(FLOORPLAN_REFERENCE)
}
if {$reference ne ""} {
  set stream [open $reference]
  set recorded [dict create {*}[read $stream]]
  close $stream
  foreach key {scan_cell_area_um2 macro_area_um2 core_width_um} {
    if {![dict exists $recorded $key]} {
      utl::error FLW 904 "floorplan: $reference has no $key"
    }
  }
  puts [format "Reference outline %s" $reference]
  puts [format "  netlist cell area   %10.1f um2, taken as %.1f um2" $cell_area \
          [dict get $recorded scan_cell_area_um2]]
  set cell_area  [dict get $recorded scan_cell_area_um2]
  set macro_area [dict get $recorded macro_area_um2]
  set ::env(FLOORPLAN_CORE_WIDTH) [dict get $recorded core_width_um]
}

# ============================================================================
# Outline
# ============================================================================
# Revision B keeps revision A's width and gives up height.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
if {$::env(FLOORPLAN_CORE_WIDTH) ne ""} {
  set core_width  $::env(FLOORPLAN_CORE_WIDTH)
  set core_height [expr {$core_area / $core_width}]
} else {
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width  [expr {$core_height * $aspect}]
}
set core_height [expr {round($core_height / $row_step) * $row_step}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]

set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts "Floorplan outline"
puts [format "  scan flip-flops     %8d"        [dict size $scan_flops]]
puts [format "  asynchronous flops  %8d"        [dict size $async_flops]]
puts [format "  scan cell area      %10.1f um2" $cell_area]
puts [format "  macro area          %10.1f um2" $macro_area]
puts [format "  core                %8.3f x %.3f um" $core_width $core_height]
puts [format "  utilization         %10.3f"     [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "  width over height   %10.3f"     [expr {$core_width / $core_height}]]

# Outline record
set stream [open $::env(RESULTS_DIR)/edec_outline.txt w]
puts $stream [format "scan_cell_area_um2 %.3f" $cell_area]
puts $stream [format "macro_area_um2     %.3f" $macro_area]
puts $stream [format "core_width_um      %.3f" $core_width]
puts $stream [format "core_height_um     %.3f" $core_height]
puts $stream [format "die_width_um       %.3f" $die_width]
puts $stream [format "die_height_um      %.3f" $die_height]
close $stream
