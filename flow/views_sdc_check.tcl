# ----------------------------------------------------------------------------
# views_sdc_check.tcl    Written SDC read alone in a fresh timer
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "SDCCHECK FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no setting $name"
  }
  return $::env($name)
}

# Every message that reading the constraints or timing them gives is a fault
# of the SDC: an object that matches nothing, an unknown command or clock.
proc messages {text} {
  set found [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text]
  if {[llength $found]} {
    puts $text
    fail "[llength $found] messages on $::sdc_file, the first: [lindex $found 0]"
  }
}

proc worst_slack {kind} {
  with_output_to_variable text [list report_worst_slack -$kind -digits 3]
  messages $text
  if {![regexp "worst slack $kind (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
    fail "no worst $kind slack in \"[string trim $text]\""
  }
  return $slack
}

set sdc_file  [setting VIEW_SDC]
set tolerance [setting VIEW_TOLERANCE]
foreach name [list $sdc_file [setting VIEW_REFERENCE]] {
  if {![file readable $name]} {
    fail "cannot read $name"
  }
}
set stream    [open [setting VIEW_REFERENCE]]
set reference [read $stream]
close $stream
foreach key {setup hold clocks} {
  if {![dict exists $reference $key]} {
    fail "no $key in [setting VIEW_REFERENCE]"
  }
}

# ============================================================================
# Plain SDC
# ============================================================================
# The file runs in an empty interpreter that knows only the SDC commands
# below and list, which the timer writes around exception objects. A
# sourced file, a variable, a procedure or any other Tcl stops it.
set sdc_commands {
  current_design create_clock create_generated_clock group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_disable_timing set_driving_cell
  set_false_path set_ideal_network set_input_delay set_input_transition set_load
  set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout
  set_max_transition set_min_delay set_multicycle_path set_output_delay
  set_propagated_clock set_sense set_timing_derate set_units
}
set object_commands {
  all_clocks all_inputs all_outputs all_registers get_cells get_clocks
  get_lib_cells get_lib_pins get_nets get_pins get_ports list
}

set plain [interp create -safe]
foreach command [$plain eval {info commands}] {
  $plain hide $command
}
foreach command [concat $sdc_commands $object_commands] {
  $plain alias $command list $command
}
set stream [open $sdc_file]
set text   [read $stream]
close $stream
if {[catch {$plain eval $text} message]} {
  fail "$sdc_file is not plain SDC: $message"
}
interp delete $plain

# ============================================================================
# Netlist, parasitics and constraints of the view alone
# ============================================================================
foreach library [setting VIEW_LIBS] {
  read_liberty $library
}
read_verilog [setting VIEW_NETLIST]
link_design edec
read_spef [setting VIEW_SPEF]

with_output_to_variable text {
  set ::status [catch {read_sdc $::sdc_file} ::error]
}
if {$::status} {
  fail "read_sdc stopped: $::error"
}
messages $text
set setup [worst_slack max]
set hold  [worst_slack min]

# ============================================================================
# Same clocks and slack as the session that wrote it
# ============================================================================
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne [dict get $reference clocks]} {
  fail "clocks $clocks, the writing session had [dict get $reference clocks]"
}

# A timer that leaves some registers untimed is held to a lower bound alone
set lower_bound_only [setting VIEW_LOWER_BOUND_ONLY]
set verdict PASS
foreach kind {setup hold} {
  set written [dict get $reference $kind]
  set read    [set $kind]
  set delta   [expr {$read - $written}]
  puts [format "SDCCHECK %-5s slack %8.3f ps, written with %8.3f ps, difference %6.3f ps" $kind $read $written $delta]
  if {$delta < -$tolerance || (!$lower_bound_only && $delta > $tolerance)} {
    set verdict FAIL
  }
}
if {$verdict eq "FAIL" && $lower_bound_only} {
  fail "worst slack below the writing session's by more than $tolerance ps"
} elseif {$verdict eq "FAIL"} {
  fail "worst slack differs by more than $tolerance ps from the writing session"
}
puts "SDCCHECK PASS: $sdc_file stands alone, clocks $clocks"
