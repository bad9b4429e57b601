# ----------------------------------------------------------------------------
# views_sdc.tcl    Stand-alone SDC of one mode from the routed block
# ----------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEWSDC FAIL: no setting $name"
    exit 1
  }
  return $::env($name)
}

proc worst_slack {kind} {
  with_output_to_variable text [list report_worst_slack -$kind -digits 3]
  if {![regexp "worst slack $kind (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
    puts "VIEWSDC FAIL: no worst $kind slack in \"[string trim $text]\""
    exit 1
  }
  return $slack
}

set mode   [setting VIEW_MODE]
set folder [setting VIEW_DIR]

# ============================================================================
# Libraries and design at SS
# ============================================================================
foreach library [setting VIEW_LIBS] {
  read_liberty $library
}
read_db [setting VIEW_DB]
read_spef [setting VIEW_SPEF]

# The mode's own constraints, read as sign-off reads them, after the
# parasitics, so that the port budgets count from the routed tree
set ::clock_tree_built 1
read_sdc [setting VIEW_SDC]

# ============================================================================
# Written constraints
# ============================================================================
set setup  [worst_slack max]
set hold   [worst_slack min]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]

set written $folder/edec_$mode.sdc
write_sdc -no_timestamp -digits 4 $written.body

set stream [open $written w]
puts $stream "# edec_$mode.sdc    Mode $mode of the routed block, written by the timer"
puts $stream "# Times in ps and loads in fF, the units of the ASAP7 libraries. Port"
puts $stream "# delays count from the clock arrival at their reference pin."
set body [open $written.body]
puts -nonewline $stream [read $body]
close $body
close $stream
file delete $written.body

set figures [open [setting VIEW_FIGURES] w]
puts $figures [list setup $setup hold $hold clocks $clocks]
close $figures

puts [format "VIEWSDC %-5s setup %8.3f ps  hold %8.3f ps  clocks %s" $mode $setup $hold $clocks]
puts "VIEWSDC PASS: $written written"
