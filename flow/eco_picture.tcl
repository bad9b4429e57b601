# ----------------------------------------------------------------------------
# eco_picture.tcl    Nets and spare cells that an ECO changed
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spares and nets of the edit record
set record [open $::env(ECO_EDIT_RECORD)]
set lines  [split [read $record] "\n"]
close $record
set spares {}
set nets   {}
foreach line [lrange $lines 1 end] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string match "rerouted nets:*" $line]} {
    set nets [lrange $line 2 end]
  } elseif {[string match "moved pins:*" $line]} {
    continue
  } else {
    lappend spares [lindex $line 1]
  }
}
if {[llength $spares] == 0 || [llength $nets] == 0} {
  error "$::env(ECO_EDIT_RECORD) lists no spare or no net"
}

# Area around the pins of every changed net and the spares, 10 um wider on
# each side
set xs {}
set ys {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "net $name is missing or not routed"
  }
  set box [$net getTermBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
foreach name $spares {
  set box [[$block findInst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - 10}] \
               [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - 10}] \
               [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 10}] \
               [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + 10}]]

proc draw_eco {} {
  global nets spares area

  gui::set_display_controls "Nets/Power"            visible false
  gui::set_display_controls "Nets/Ground"           visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*"  visible false
  gui::set_display_controls "Misc/Instances/*"      visible false
  gui::set_display_controls "Blockages/*"           visible false

  foreach name $nets {
    gui::highlight_net $name 1
  }
  foreach name $spares {
    gui::highlight_inst $name 0
    set box [[$::block findInst $name] getBBox]
    add_label -position [list [expr {[$box xMax] / double($::dbu) + 1}] [expr {[$box yMax] / double($::dbu)}]] \
      -anchor "left center" -color #00ff00 -size 9 $name
  }
  add_label -position [list [lindex $area 0] [expr {[lindex $area 1] - 3}]] -anchor "left center" \
    -color white -size 10 "$::env(PICTURE_TITLE): rerouted nets (yellow), spares in use (green)"
  save_image -width $::env(PICTURE_WIDTH) \
    -area [list [lindex $area 0] [expr {[lindex $area 1] - 6}] [lindex $area 2] [lindex $area 3]] \
    $::env(PICTURE_FILE)
}

gui::show draw_eco false
