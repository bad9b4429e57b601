# ----------------------------------------------------------------------------
# eco_paths.tcl    Paths through the nets of an ECO at both corners
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PRE_FINAL_REPORT_TCL)
set_propagated_clock [all_clocks]

# The flow extracts one set of parasitics, which both corners read.
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}

# Nets of the edit record: input, value and new next-state net of each
# register edit, the output of each spare gate and the nets of moved pins
set nets {}
set record [open $::env(ECO_EDIT_RECORD)]
gets $record header
while {[gets $record line] > 0} {
  if {[lindex $header 0] eq "register"} {
    lappend nets {*}[lrange $line 4 6]
  } else {
    lappend nets [lindex $line 4]
  }
}
while {[gets $record line] >= 0} {
  if {[regexp {^moved pins: (.+)$} $line -> pins]} {
    foreach pin $pins {
      lappend nets [lindex [split $pin =] end]
    }
  }
}
close $record
if {[llength $nets] == 0} {
  utl::error FLW 981 "eco_paths: no edit in $::env(ECO_EDIT_RECORD)"
}

sta::redirect_file_begin $::env(ECO_PATHS)
foreach net $nets {
  foreach {corner delay} {slow max fast min} {
    report_checks -through [get_nets $net] -corner $corner -path_delay $delay \
      -fields {slew cap} -digits 1
  }
}
sta::redirect_file_end
