# ----------------------------------------------------------------------------
# eco_drc.tcl    Router's design rules over an ECO layout
# ----------------------------------------------------------------------------
# The sign-off drc check runs the KLayout deck on a draw of the die's
# windows, and most windows that hold an ECO's rerouted wire are in no draw
# (signoff/pending, eco_drc_windows). This check stands in for those
# windows: the detailed router's own rule check runs over the whole die of
# the ECO's final database, which holds every rerouted net, and any marker
# fails. Its rules are the router's reading of the technology LEF, not the
# deck's.
#
# Settings (environment):
#   ECO_DRC_DB      the ECO layout's final database
#   ECO_DRC_EDITS   the ECO's edit record (eco_edits.rpt)
#   ECO_DRC_DIR     folder for the marker report
#   ECO_DRC_PROBE   1: self-test; the first spare of the edit record is moved
#                   four sites east, and the check must find markers on the
#                   rerouted nets

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ECODRC FAIL: no setting $name"
    exit 1
  }
  return $::env($name)
}

proc fail {text} {
  puts "ECODRC FAIL: $text"
  exit 1
}

set probe [expr {[info exists ::env(ECO_DRC_PROBE)] && $::env(ECO_DRC_PROBE) eq "1"}]
set folder [setting ECO_DRC_DIR]
file mkdir $folder

# ============================================================================
# Edit record: spares in use and rerouted nets
# ============================================================================
set spares {}
set rerouted {}
set stream [open [setting ECO_DRC_EDITS]]
while {[gets $stream line] >= 0} {
  if {[regexp {^rerouted nets: (.+)$} $line -> names]} {
    set rerouted $names
  } elseif {[regexp {^\S+\s+(spare_\S+)\s+[0-9.]+\s} $line -> spare]} {
    lappend spares $spare
  }
}
close $stream
if {![llength $rerouted] || ![llength $spares]} {
  fail "the edit record names no spare or no rerouted net"
}

# ============================================================================
# Database
# ============================================================================
read_db [setting ECO_DRC_DB]
set block [ord::get_db_block]
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "rerouted net $name is not in the database"
  }
  if {[$net getWire] eq "NULL"} {
    fail "rerouted net $name has no wire"
  }
}

if {$probe} {
  set spare [lindex $spares 0]
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    fail "self-test: spare $spare is not in the database"
  }
  set site [[[$inst getMaster] getSite] getWidth]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 4 * $site}] $y
  puts "ECODRC self-test: $spare moved east by [expr {4 * $site}] database units"
}

# ============================================================================
# Rule check over the die
# ============================================================================
set die [$block getDieArea]
set report $folder/markers.rpt
file delete -force $report
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report
if {![file exists $report]} {
  fail "the rule check wrote no report"
}

# Each marker is a line "violation type: RULE", then its sources and its box
set markers 0
set on_rerouted 0
set rules [dict create]
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {[regexp {^violation type: (.+)$} $line -> rule]} {
    incr markers
    dict incr rules $rule
  } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
    foreach source [split $sources] {
      if {[regexp {^net:(.+)$} $source -> name] && $name in $rerouted} {
        incr on_rerouted
        break
      }
    }
  } elseif {![regexp {^\s+bbox = \(} $line] && [string trim $line] ne ""} {
    close $stream
    fail "unparsed line in $report: $line"
  }
}
close $stream

set microns [expr {double([$block getDefUnits])}]
set extent [format "%.3f x %.3f um" [expr {[$die dx] / $microns}] [expr {[$die dy] / $microns}]]
dict for {rule count} $rules {
  puts "ECODRC marker: $rule: $count"
}
if {$probe} {
  if {$markers > 0 && $on_rerouted > 0} {
    puts "ECODRC PASS: self-test: $markers markers, $on_rerouted on rerouted nets, after moving [lindex $spares 0]"
    exit 0
  }
  fail "self-test: $markers markers ($on_rerouted on rerouted nets) after moving [lindex $spares 0]"
}
if {$markers > 0} {
  fail "$markers markers over the die ($extent), $on_rerouted on the [llength $rerouted] rerouted nets; see $report"
}
puts "ECODRC PASS: 0 markers over the die ($extent), which holds the [llength $rerouted] rerouted nets\
  and the [llength $spares] spares in use"
